release-06: the release bars on the build of signoff-08
========================================================

``make release`` ran on the build of run signoff-08 (fresh clone of commit
``814240c``), right after its ``make signoff``: ``signoff run --release`` on
the tile and on the top, each in its own folder, with ``signoff/pending``
empty. It took 14 minutes and make ended with status 0.

Sign-off, as printed (shortened)::

    PASS  drc          3 of 3 items passed, 112 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 549 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS albertite_trg: 31 passed; not applicable: frozen, rebuilt, faults

The layouts are those of signoff-08, so the figures equal that run's; the
goals check held setup +0.229 ns (at least +0.100 ns), hold +0.043 ns (at
least +0.028 ns) and 40.15 mW (at most 45.0 mW). At a release only the
top's own testbench counts for coverage and mutants: 99.4% of lines, 98.2%
of branches, 26 of 30 mutants and 18 of 20 in control logic. The kit's
extra DRC rules were left out by sign-off at this size, as the note says.

``make handoff`` ran on the same build after it: the hand-off check passed
(23 files, port slacks under the handed-off constraints equal to the
project's in all three modes and corners), and the timebase budget run gave
setup +0.601 ns and hold +0.178 ns, and -0.349 ns with the timebase clock 1
ns early, as it must fail.
