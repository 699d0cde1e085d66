release-07: make release of release 1.4
=======================================

``make release`` ran on the build of run signoff-09 (fresh clone of commit
``229ab33``), after its sign-off runs had recorded their figures in that
clone's ``runs/signoff.csv``. A release run compares the figures with that
record and refuses ``--record`` (``SIGNOFF ERROR: CI and releases compare
figures with the record``, seen on a first start with it), so the release
runs compared them: every record check passed. It signs off all three configurations with
the release bars, each into a folder of its own, and took 25 minutes. Make
ended with status 0 and ``signoff/pending`` is empty::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS albertite_trg: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  lvs          11 of 11 items passed, 408 s
    PASS  mutants      2 of 2 items passed, 492 s
    PASS  drc          3 of 3 items passed, 620 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS albertite_trg_eco: 32 passed; not applicable: rebuilt, faults

At a release, sign-off leaves the kit's extra DRC rules out at this size;
the sign-off runs of signoff-09 ran them and passed. Coverage and mutants
at a release count the design's own bench alone: for release 1.4's top
99.4% of lines, 98.2% of branches, 27 of 30 mutants and 19 of 20 in control
logic.
