signoff-07: clean make signoff of release 1.2, every check passing
==================================================================

``make signoff`` ran from a fresh clone of commit ``8073321`` with an empty
build folder. Make ended with status 0: the tile, release 1.1's top and the
ECO's top all SIGNOFF PASS, and every project check and bad input after
them passed. The layouts equal those of the working build: the tile
``0061c8b1``, release 1.1's top ``61161bb6``, the ECO's top ``ed559ffc``
(run albertite_trg_eco-01), and each record check passed against
``runs/signoff.csv``.

Sign-off, as printed (shortened)::

    PASS  drc          3 of 3 items passed, 242 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1034 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS albertite_trg: 31 passed; not applicable: frozen, rebuilt, faults

    PASS  frozen       5 of 5 items passed, 172 s
    PASS  lvs          11 of 11 items passed, 448 s
    PASS  drc          3 of 3 items passed, 1115 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS albertite_trg_eco: 32 passed; not applicable: rebuilt, faults

Figures of the ECO's top: setup +0.415 ns (goal at least +0.100 ns), hold
+0.049 ns (goal at least +0.028 ns), power 39.60 mW (goal at most 45.0 mW),
clock-pin slew 80 ps at the typical corner, static drop 0.056% (VDD) and
0.044% (VSS), 24,362 synthesized cells, coverage 99.3% of lines and 98.3%
of branches, mutants 26 of 30 and 19 of 20 in control logic. The frozen
check kept ports, pins, pin order, outline and logic against release 1.1's
top: 109 cells added, 92 removed, 3 resized, 2 moved, 531 nets rerouted.
Release 1.1's top gave its figures of signoff-06 again (+0.012 ns,
+0.028 ns, 39.58 mW).

The project's own checks, on the tile and the ECO's top::

    floorplan check: pass (tile, utilization 60.7%), floorplan check: pass (top, 60.9%)
    flat timing func slow: pass (setup +0.342 ns, skew 0.583 ns, insertion 2.278 ns)
    flat timing func fast: pass (hold +0.049 ns)
    flat timing shift slow: pass
    flat timing shift fast: pass (hold +0.038 ns)
    SCAN-SHIFT PASS: 24 chains
    X-CHECK PASS
    COMPARE PASS: every compared signal equals release 1.0 in every cycle (4 seeds)
    level targets: pass
    worst paths: runs/worst_paths.rst written
    pass fill timing trg_channel: setup figure +0.1769 ns
    pass fill timing albertite_trg_eco: setup figure +0.2629 ns

and each bad input failed as it must, among them the fill check's (the
fill's capacitance taken twice: -0.0145 ns; an endpoint dropped from the
filled session; the unfilled session at nominal capacitance, 108.3 ps from
sign-off) and the release comparison's (3,701, 76,071 and 2,287 cycles
differ).

The fill check's unfilled sessions gave sign-off's slack to 0.0 ps on
every endpoint of both levels. With the fill, hold at the fast corner is
+0.045 ns in the tile and +0.046 ns (func) and +0.053 ns (shift) at the
top.
