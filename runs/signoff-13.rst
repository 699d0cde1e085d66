signoff-13: clean make signoff of release 2.3
=============================================

``make signoff`` ran from a fresh clone with an empty build folder,
``SIGNOFF_RECORD=--record``, at commit ``1305c2e``. The build rebuilt
release 2.1's tile and top from commit ``4cdd918`` (``0061c8b1`` and
``a5f980af``, as the flow checks), synthesized release 2.3's levels (the
top like release 2.1, with its synthesis-only budget file, 28,276 cells),
and ran the ECO stages: the tile ``48d1a1a9`` (release 2.2's) and the top
``f836d8fe`` after ``12_update`` and ``13_eco`` (``final.def`` SHA-256
prefixes), equal to those of the trial build of record albertite_trg-17.
Both levels were signed off, and the project's checks ran after them on the
same build, each pinned to its own cores (sign-off at 8 threads, checks at
4).

Sign-off, as printed (shortened)::

    SIGNOFF PASS trg_channel: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 910 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 3, 19, 26, 30 (all): lost resets, as in signoff-12
            note: survivor 97 (control): rtl/trg_tracker.sv:167: bit 0 of a constant inverted in 'floor_q + 20'd1'
    SIGNOFF PASS albertite_trg: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The top's mutation run left control mutant 97 alive: the floor average's
step of at least 1/256 removed. The settle bench was not yet an extra bench
of sign-off. Commit ``6961c88`` adds the settle runs and the directed case
``zero_low`` to sign-off's extra benches, and the settle case
``floor_from_below``, whose floor reaches its 3 LSB offset only by that
step; it changes no design or layout file. The top was signed off again on
the same build into a folder of its own (``build/signoff/albertite_trg.rerun``),
with ``--record``::

    PASS  bench        15 of 15 items passed, 344 s
    PASS  coverage     3 of 3 items passed, 345 s
            note: branches: 98.3% by the design's own bench alone
    PASS  slack        66 of 66 items passed
    PASS  mutants      2 of 2 items passed, 965 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 3, 19, 26, 30 (all); control 20 of 20 caught (95 and 101 set aside, 96 equivalent)
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS albertite_trg: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Figures of the top: setup +0.209 ns (goal at least +0.100 ns; release 2.2
+0.413 ns), hold +0.043 ns (goal at least +0.028 ns; release 2.2 +0.048
ns), power 40.21 mW (goal at most 45.0 mW; tiles 26.71 mW; release 2.2
40.12 mW), clock-pin slew 82 ps at the typical corner (tile 85 ps), static
drop 0.169% (tile 0.030%), 26,943 cells in sign-off's count (28,276 at
synthesis), coverage 99.4% of lines and 98.6% of branches (98.3% by the
top's own bench alone), mutants 26 of 30 (25 by the top's own bench alone)
and 20 of 20 in control logic. The tile: setup +0.331 ns, hold +0.049 ns,
6.67 mW, 13,777 cells, lines 100% and branches 98.4%, mutants 27 of 30 and
16 of 20 in control logic (its survivors include mutant 96, the y = 0 end
whatever the low threshold, which the directed case ``end_at_zero`` kills
in the top's run).

The worst setup paths of the top are the trackers': a peak average's path
from the tile's y through the subtraction, shift and sum (+0.209 ns), the
thresholds' multiply-adds from the peak average (+0.210 ns) and a floor
average's path from its measured interval through the shift (+0.220 ns).

The project's own checks then ran on the build at ``1305c2e`` (the settle
runs from ``6961c88``, which the clone took before they ran)::

    FAIL utilization 0.666 outside 0.56 to 0.66                          (591,193 um2 of 887,209 um2; 67.0% with the spare cells)
    FAIL utilization 0.666 above the release's ceiling of 0.650
    flat timing: pass in func, shift and capture, slow and fast; setup +0.181 ns, hold +0.043 ns;
                 skew 0.388 ns over 10558 sinks, insertion 1.951 ns
    SCAN-SHIFT PASS: 24 chains, A_MEN 0 on 4 SRAMs at every edge of 729 shift cycles
    CAPTURE PASS: 10554 flops compared with the functional netlist (3 seeds; release 2.1's placed netlists 1, 10553 flops)
    SHIFT-EXIT PASS (4 runs), X-CHECK PASS
    COMPARE PASS (4 of 4 seeds; release 1.0 with release 2.2's mends and release 2.3's tracker)
    MBIST: 36 of 36 runs pass; SRAM-MODEL PASS
    level targets: pass
    pass fill timing trg_channel: setup figure +0.1769 ns
    pass fill timing albertite_trg: setup figure +0.1057 ns (at u_spine3/u_tracker/thr_high[9])
    check-area-bad: every bad input failed as it must
    powerup, RTL: 304 of 304 runs pass
    powerup, netlists: 128 of 128 runs pass
    powerup, netlists in four states: 0 of 8 runs pass                  (a listed miss)
    powerup, netlists in four states with the divider at 0: 8 of 8 runs pass
    ANTENNA PASS: albertite_trg: no violation in 31 rules
    ANTENNA PASS: trg_channel: no violation in 31 rules
    PINS PASS: 292 pins equal to build/checks/pins_1_2/3_pins.def in order, layers, shapes and places
    CASES PASS: 11 cases differ from release 2.0's only in ID[7:4]
    REGEN PASS: 296 files in 6 sets equal the generators' output byte for byte
    CLEAR-ARCS PASS: build/signoff/albertite_trg/layout/final.v        (10,548 clear pins; class (b) +0.061 ns setup, +0.654 ns hold)
    CLEAR-ARCS FAIL: release 1.4: 51 failures                           (bad input, as it must)
    resets: 6 of 6 runs pass
    directed, RTL: 4 of 4 runs pass
    settle, RTL: 6 of 6 runs pass
    checks: check-floorplan-layout failed
    checks: check-powerup-netlists-four-state failed

make ended with status 2 after 2 hours 27 minutes (22:15 to 00:42 UTC), on
those two checks; the top's second sign-off ran beside the checks. Every
other check and every bad input passed.

The utilization is a miss: the trackers' new logic adds 18,538 um2 to
release 2.2's 572,655 um2 (record albertite_trg-17). The clear-arc check
classes the tiles' threshold registers as class (a) behind the core reset,
as the layout sets them, and as class (b) behind the AXI reset's clear of
``TRK_EN``, which now reaches the tiles' threshold pins through the bound's
compare (+0.489 ns and more). Its class (b) worst reads +0.061 ns against
release 2.2's +0.106 ns, on the same path from a record writer's
``read_done`` clear to the latched high word.

``make handoff`` ran at ``66f195f`` on this build, after the integration
notes took its clock insertion (1.448, 0.917 and 0.617 ns from the ``clk``
pin; its first run failed its check on the notes' release 2.2 figures, as
it must): hand-off check pass, 23 files; timebase budget setup +1.131 ns
from the macro and +1.001 ns into it, hold +0.166 ns and +0.223 ns; the bad
run fails at -0.769 ns. Supply currents (``make power-shift``,
``power-mbist``): shift 33.4 mA (random data) and 45.5 mA (every flop
toggling), memory test 48.3 mA (samples held) and 127.6 mA (samples at full
rate), by the method of record power-02.
