release-08: make release of release 2.0
=======================================

``make release`` ran in the build of signoff-10 right after its sign-off
runs, beside that run's project checks (14 minutes for both levels). The
layouts stood as built. Both configurations ran with the release bars,
each into a folder of its own, and compared their figures with the ones
that signoff-10 wrote to ``runs/signoff.csv``::

    SIGNOFF PASS trg_channel: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS albertite_trg: 30 passed; not applicable: lock, frozen, rebuilt, faults
    PASS  record       18 of 18 items passed, 0 s

``signoff/pending`` is empty. At a release, sign-off leaves the kit's extra
DRC rules out at this size ("the kit's extra rules were not run: this is a
release of over 10,000 cells"); signoff-10 ran them and passed. ``lock`` is
not applicable in the clone, which has no locked limits beside it; in the
working tree ``signoff run --only lock`` passed on both configurations
(3 of 3 items each).
