signoff-04: clean make signoff of the release commit, every check passing
==========================================================================

``make signoff`` ran again from a fresh clone of commit ``9734ec2`` (the
commit that recorded runs signoff-03 and release-02, with the floorplan
check's mended trace and the hand-off's abstract) with an empty build
folder. Make ended with status 0: both levels SIGNOFF PASS and every
project check and bad input after them passed. The routed layouts are the
same as in signoff-03 (``final.def`` SHA-256 ``0061c8b1`` and
``bae72896``), so every timing, power and IR figure equals that run's, the
record check passed against the renewed ``runs/signoff.csv``, and ``make
worst-paths`` wrote the worst-path record unchanged.

Sign-off, as printed (shortened)::

    PASS  lvs          9 of 9 items passed, 242 s
    PASS  drc          3 of 3 items passed, 347 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    PASS  lvs          11 of 11 items passed, 523 s
    PASS  drc          3 of 3 items passed, 1380 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS albertite_trg: 31 passed; not applicable: frozen, rebuilt, faults

The project's own checks::

    floorplan check: pass (tile), floorplan check: pass (top)
    flat timing func slow: pass
    flat timing func fast: pass
    flat timing shift slow: pass
    flat timing shift fast: pass
    SCAN-SHIFT PASS: 24 chains
    X-CHECK PASS
    level targets: pass
    worst paths: runs/worst_paths.rst written
    pass fill timing trg_channel: worst slack change setup -132.0 ps, hold -3.8 ps
    pass fill timing albertite_trg: worst slack change setup -77.5 ps, hold -8.2 ps

and each bad input failed as it must.
