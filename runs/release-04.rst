release-04: the release bars on the build of signoff-06
========================================================

``make release`` ran on the build of run signoff-06 (fresh clone of commit
``430ea8c``), right after its ``make signoff``: ``signoff run --release`` on
the tile and then on the top, each in its own folder, with
``signoff/pending`` empty. Make ended with status 0.

Sign-off, as printed (shortened)::

    PASS  lvs          9 of 9 items passed, 86 s
    PASS  drc          3 of 3 items passed, 105 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    PASS  lvs          11 of 11 items passed, 325 s
    PASS  drc          3 of 3 items passed, 515 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS albertite_trg: 31 passed; not applicable: frozen, rebuilt, faults

The layouts are those of signoff-06, so the figures equal that run's: among
them the goal on ``power_mw`` (39.58 mW, at most 45.0 mW), one of the five
in the top's goals check.

``make handoff`` then ran on the same build. Its first run stopped at the
hand-off check, as it must: the timing models' clock tree paths (1.506,
0.960 and 0.650 ns) differed from the integration notes of ``430ea8c``,
which still gave release 1.0's insertion. With the notes of ``be10988`` it
passed: 20 files, the abstract's supply pins on TopMetal2 (16 straps a net),
every port's slack under the handed-off constraints within 0.1 ps of the
project's, the timebase budget run at +0.757 ns setup (slow) and +0.137 ns
hold (fast), and its bad inputs failed (the budget at -0.193 ns, the check
with 9 failures).
