signoff-06: clean make signoff of release 1.1, every check passing
==================================================================

``make signoff`` ran from a fresh clone of commit ``430ea8c`` with an empty
build folder. Make ended with status 0: both levels SIGNOFF PASS and every
project check and bad input after them passed. The tile's layout is that of
release 1.0 (``final.def`` ``0061c8b1``), the top's is that of the working
build's final run albertite_trg-12 (``61161bb6``), and the record check
passed against ``runs/signoff.csv`` as recorded from that run.

Sign-off, as printed (shortened)::

    PASS  lvs          9 of 9 items passed, 134 s
    PASS  drc          3 of 3 items passed, 183 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    PASS  power        3 of 3 items passed, 153 s
    PASS  lvs          11 of 11 items passed, 316 s
    PASS  mutants      2 of 2 items passed, 419 s
    PASS  drc          3 of 3 items passed, 879 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS albertite_trg: 31 passed; not applicable: frozen, rebuilt, faults

Figures of the top: power 39.58 mW (goal 45.0), setup +0.012 ns on the SRAM
read path of channel 2, hold +0.028 ns in shift mode at the fast corner,
clock-pin slew 80 ps at the typical corner, static drop 0.056% (VDD) and
0.044% (VSS), 24,362 synthesized cells, coverage 99.3% of lines and 98.3% of
branches, mutants 26 of 30 and 19 of 20 in control logic.

The project's own checks::

    floorplan check: pass (tile), floorplan check: pass (top; utilization 60.8%)
    flat timing func slow: pass (setup +0.012 ns, skew 0.556 ns, insertion 2.242 ns)
    flat timing func fast: pass (hold +0.031 ns)
    flat timing shift slow: pass
    flat timing shift fast: pass (hold +0.019 ns)
    SCAN-SHIFT PASS: 24 chains
    X-CHECK PASS
    COMPARE PASS: every compared signal equals release 1.0 in every cycle (4 seeds)
    level targets: pass
    worst paths: runs/worst_paths.rst written
    pass fill timing trg_channel: worst slack change setup -132.0 ps, hold -3.8 ps
    pass fill timing albertite_trg: worst slack change setup -25.5 ps, hold +1.5 ps

and each bad input failed as it must, among them the three of the release
comparison (3,701, 76,071 and 2,287 cycles differ) and the power tables'.

Not judged here: the fill's effect counted from sign-off's slack leaves the
top's worst SRAM read path at about -0.014 ns (the fill check passes on its
own timing, +0.068 ns); see the README's open points.
