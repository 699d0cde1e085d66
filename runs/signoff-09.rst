signoff-09: clean make signoff of release 1.4, every check passing
==================================================================

``make signoff`` ran from a fresh clone of commit ``229ab33`` with an empty
build folder, ``SIGNOFF_RECORD=--record``. It built the tile and release
1.3's top from synthesis, the ECO's top on that routed top, and signed off
all three configurations before the project's checks, which read the ECO's
top. The layouts equal those of the working build: the tile ``0061c8b1``,
release 1.3's top ``81bae00d`` and the ECO's top ``b43304a8``. The sign-off
runs ended after 56 minutes and the whole run after 108. Make ended with
status 0.

Sign-off, as printed (shortened)::

    SIGNOFF PASS trg_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS albertite_trg: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  frozen       5 of 5 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  lvs          11 of 11 items passed, 408 s
    PASS  drc          3 of 3 items passed, 1084 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS albertite_trg_eco: 31 passed; not applicable: rebuilt, faults, record

With ``--record`` the record check writes the figures in place of comparing
them; release-07 compared them. Figures of the ECO's top: setup +0.228 ns
(goal at least +0.100 ns), hold +0.044 ns (goal at least +0.028 ns), power
40.15 mW (goal at most 45.0 mW), clock-pin slew 95 ps at the typical
corner, static drop 0.094% (VDD) and 0.043% (VSS), 27,489 cells as the
patched RTL synthesizes, coverage 99.4% of lines and 98.2% of branches,
mutants 27 of 30 and 19 of 20 in control logic by the top's own bench
alone. Release 1.3's top gave its figures of signoff-08 again (+0.229 ns,
+0.043 ns, 40.15 mW), and the tile those of signoff-07 (+0.331 ns, +0.049
ns, 6.67 mW).

The project's own checks, on the ECO's top and the tile::

    floorplan check: pass (31 spare flops tied and off the chains, 1 in use; 8 chains within 0.2%)
    flat timing: setup +0.228 ns, hold +0.030 ns (shift mode, fast corner), capture +16.922 / +0.032 ns,
                 skew 0.403 ns over 10554 sinks, insertion 2.176 ns
    SCAN-SHIFT PASS: 24 chains, A_MEN 0 on 4 SRAMs at every edge of 729 shift cycles
    CAPTURE PASS: 10550 flops compared with the functional netlist (3 seeds), placed netlists 10549
    SHIFT-EXIT PASS (4 runs), X-CHECK PASS
    COMPARE PASS: every compared signal equals release 1.0 in every cycle, and ID[7:4] and STATUS[3] the specification (4 seeds)
    MBIST: 36 of 36 runs pass; SRAM-MODEL PASS
    pass fill timing trg_channel: setup figure +0.1769 ns; hold with fill +0.0454 ns
    pass fill timing albertite_trg_eco: setup figure +0.0902 ns; hold with fill +0.0371 ns in every mode
    level targets: pass
    PINS PASS: 292 pins equal to build/checks/pins_1_2/3_pins.def in order, layers, shapes and places
    PASS base layers: 11 layers below Metal1 equal, 12375171 shapes in each GDS, XOR empty
    ANTENNA PASS: albertite_trg_eco: no violation in 31 rules (the kit's antenna deck, stricter copy)
    CASES PASS: 9 cases differ from release 1.3's only in ID[7:4] and STATUS[3]

Every bad input failed as it must. The currents: workload 33.46 mA, scan
shift 33.17 mA with random data and 45.41 mA with every flop toggling,
memory test 48.49 mA with the samples held and 127.54 mA with samples at
full rate.

``make handoff`` then wrote the 23 views from the ECO's top in 6 minutes
and passed its check; the abstract LEF is release 1.3's (SHA-256
``1c4756eab3d24ff3``), and the timebase budget run kept +0.601 ns of
setup and +0.178 ns of hold, and failed at -0.349 ns with the timebase
clock 1 ns early, as it must. ``make release`` followed (run release-07).
