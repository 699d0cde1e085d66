release-05: the release bars on the build of signoff-07
========================================================

``make release`` ran on the build of run signoff-07 (fresh clone of commit
``8073321``), right after its ``make signoff``: ``signoff run --release`` on
the tile, on release 1.1's top and on the ECO's top, each in its own
folder, with ``signoff/pending`` empty. Make ended with status 0.

Sign-off, as printed (shortened)::

    PASS  drc          3 of 3 items passed, 150 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 636 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS albertite_trg: 31 passed; not applicable: frozen, rebuilt, faults

    PASS  frozen       5 of 5 items passed, 146 s
    PASS  drc          3 of 3 items passed, 646 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS albertite_trg_eco: 32 passed; not applicable: rebuilt, faults

The layouts are those of signoff-07, so the figures equal that run's; the
ECO's goals check held setup +0.415 ns (at least +0.100 ns), hold +0.049 ns
(at least +0.028 ns) and 39.60 mW (at most 45.0 mW).

``make handoff`` then ran on the same build and passed at the first try,
since the integration notes of ``8073321`` already give the ECO's figures:
20 files written from the ECO's top, the timing models' clock tree paths
1.518, 0.968 and 0.656 ns as the notes give them, every port's slack under
the handed-off constraints within 0.1 ps of the project's, and the timebase
budget run at +0.764 ns setup (slow) and +0.133 ns hold (fast). Its bad
inputs failed (the budget at -0.186 ns, ``make handoff-check-bad`` with 9
failures). The abstract ``albertite_trg.lef`` is byte for byte release
1.1's (SHA-256 ``c30ad5a6cc6bb2ba``), and ``albertite_trg.gds`` is the
ECO's filled GDS.

CI (``.ci/run``, ``make ci``) passed in a fresh clone of ``8073321`` with no
``HOME`` set, in 3.4 minutes.

The comment over the ECO configuration's frozen table still described the
ECO's first form; it was mended in ``ce425e1``, and on the same build
``signoff run signoff/albertite_trg_eco.toml`` and its ``--release`` run
were repeated with that configuration: SIGNOFF PASS both times, 32 checks.
