signoff-11: clean make signoff of release 2.1
=============================================

``make signoff`` ran from a fresh clone with an empty build folder,
``SIGNOFF_RECORD=--record``, at commit ``dd4a082``. It built both layouts
from synthesis there: the tile ``0061c8b1`` (release 2.0's) and release
2.1's top ``a5f980af`` (``final.def`` SHA-256 prefixes), equal to those of
the working build. Both levels were signed off and the project's checks
ran after them on the same build, each pinned to its own cores (sign-off
at 8 threads, checks at 4).

Sign-off, as printed (shortened)::

    SIGNOFF PASS trg_channel: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    PASS  bench        15 of 15 items passed, 133 s
    PASS  slack        66 of 66 items passed, 181 s
    PASS  gatesim      24 of 24 items passed, 370 s
    PASS  lvs          11 of 11 items passed, 432 s
    PASS  mutants      2 of 2 items passed, 776 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 3 (all): rtl/trg_fraction_divider.sv:115: u_channel2.u_divider.frac_valid is never reset
            note: survivor 19 (all): rtl/trg_input_stage.sv:55: u_input_stage.spine_data is never reset
            note: survivor 26 (all): rtl/trg_fraction_divider.sv:72: u_channel3.u_divider.valid2 is never reset
            note: survivor 30 (all): rtl/trg_hilbert_window.sv:26: u_channel2.u_window.odd is never reset
            note: survivor 112 (control): rtl/trg_qualifier.sv:55: u_reset_release.core_ready stuck at 0 in '!core_ready', ...
    PASS  drc          3 of 3 items passed, 1087 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS albertite_trg: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is not applicable in the clone, which has no locked limits beside
it; in the working tree ``signoff lock`` passed. With ``--record`` the
record check writes the figures in place of comparing them; release-09
compared them. Figures of the top: setup +0.413 ns (goal at least +0.100
ns), hold +0.048 ns (goal at least +0.028 ns), power 40.11 mW (goal at most
45.0 mW; tiles 26.70 mW), clock-pin slew 80 ps at the typical corner
(tile 85 ps), static drop 0.169% (tile 0.030%), 26,333 cells in sign-off's
count (26,341 in the synthesis log), coverage 99.4% of lines and 98.5% of
branches, mutants 26 of 30 (25 by the top's own bench alone, which binds
at a release; record release-09) and 19 of 20 in control logic. The tile
gave the figures of its earlier runs (+0.331 ns, +0.049 ns, 6.67 mW).

The project's own checks then ran on the same build::

    pass utilization 0.645 within the release's ceiling of 0.650      (64.9% with the 224 spare cells)
    flat timing: pass in func, shift and capture, slow and fast;
                 skew 0.383 ns over 10557 sinks, insertion 1.945 ns
    SCAN-SHIFT PASS: 24 chains, A_MEN 0 on 4 SRAMs at every edge of 729 shift cycles
    CAPTURE PASS: 10553 flops compared with the functional netlist (3 seeds; placed netlists 1)
    SHIFT-EXIT PASS (4 runs), X-CHECK PASS
    COMPARE PASS: every compared signal equals release 1.0 in every cycle, and ID[7:4] and STATUS[3] the specification (4 seeds)
    MBIST: 36 of 36 runs pass; SRAM-MODEL PASS
    level targets: pass
    pass fill timing trg_channel: setup figure +0.1769 ns (hold with fill +0.0454 ns)
    pass fill timing albertite_trg: setup figure +0.2905 ns (hold with fill +0.0448 ns, capture mode, fast)
    check-area-bad: every bad input failed as it must
    powerup, RTL: 304 of 304 runs pass
    powerup, netlists: 128 of 128 runs pass
    powerup, netlists in four states: 0 of 8 runs pass                  (a listed miss)
    PINS PASS: 292 pins equal to build/checks/pins_1_2/3_pins.def in order, layers, shapes and places
    ANTENNA PASS: albertite_trg: no violation in 31 rules
    ANTENNA PASS: trg_channel: no violation in 31 rules
    CASES PASS: 11 cases differ from release 2.0's only in ID[7:4]
    REGEN PASS: 296 files in 6 sets equal the generators' output byte for byte
    CLEAR-ARCS PASS: build/signoff/albertite_trg/layout/final.v
    CLEAR-ARCS FAIL: release 1.4: 51 failures                           (bad input, as it must)
    resets: 6 of 6 runs pass
    checks: check-powerup-netlists-four-state failed
    make: *** [Makefile:798: signoff] Error 1

make ended with status 2 after 2 hours 11 minutes (clone at 05:58 UTC, both
layouts by 06:09, the tile signed off at 06:16, the top at 06:34, the
checks to 08:09), because one check failed: the power-up runs on the
netlists in four states, a miss that the README lists. Every other check
and every bad input passed. The clear-arc check passed with 10,547 clear
pins timed and no endpoint in no class; class (b)'s worst paths are +0.116
ns (slow setup, ``read_done`` to the latched high word) and +0.651 ns
(fast hold). Release 1.4's top, built in the clone from commit ``853efa1``
by ``make release14-signoff``, fails on 51 endpoints, among them
``u_axi_slave/state_q`` (-0.290 ns) and ``s_axi_rvalid`` (-1.415 ns) from
the core reset's second stage through a record writer's ``read_done``;
the list that puts ``s_axi_rvalid`` in class (c) fails naming it.

Three checks of the list came after commit ``dd4a082`` (the top's
utilization ceiling's own bad input, the area report by unit and kind and
its gap report), and one after this run (the four-state power-up runs on
the netlists with the divider at 0 from time zero). They ran on the same
build with the clone brought to commit ``1134278``, whose changes since
``dd4a082`` touch no input of a layout stage or of sign-off's
configurations, together with the area report's and the cases' checks
again (a message of the case check changed)::

    FAIL utilization 0.645 above the release's ceiling of 0.60          (bad input, as it must)
    pass synthesis: table total equals the floorplan check's count      (439,877.7 um2 in 26,333 cells)
    pass routed: table total equals the floorplan check's count         (572,512.1 um2 in 33,189 cells, 224 spares apart)
    Gap: x 1021.84 to 1102.48 um, y 1014.88 to 1292.76 um, 352 nets with wires below TopMetal1
    powerup, netlists in four states with the divider at 0: 8 of 8 runs pass
    check-area-bad: every bad input failed as it must
    REGEN PASS: 296 files in 6 sets equal the generators' output byte for byte
    check-cases-bad: each bad input fails on its changed file

Every bad input failed as it must, release 2.0's RTL in the power-up runs
among them (``trigger 0: index 258 mask 0010, expected index 242``: a pair
taken before the settings are known). The four-state power-up runs on the
netlists fail at the first read after the AXI reset, ``0x0120`` giving
``0x00000Xxx``, since the AXI clock's divider has no reset and four-state
netlist simulation cannot start it (the README lists the miss). The
currents: workload 33.42 mA, scan shift 32.95 mA with random data and
44.96 mA with every flop toggling, memory test 48.26 mA with the samples
held and 127.40 mA with samples at full rate.
