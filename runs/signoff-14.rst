signoff-14: clean make signoff of release 2.4
=============================================

``make signoff`` ran from a fresh clone with an empty build folder at
commit ``fcdddee``. The build rebuilt release 2.1's tile and top from
commit ``4cdd918`` (``0061c8b1`` and ``a5f980af``, as the flow checks),
synthesized release 2.4's levels (the top like release 2.1, with the
thresholds' synthesis-only budget, 27,669 cells), and ran the ECO stages:
the tile ``48d1a1a9`` (release 2.2's) and the top ``dbf8983f`` after
``12_update``, ``13_eco`` and ``14_area`` (``final.def`` SHA-256 prefixes),
equal to those of the trial build of record albertite_trg-18. The first
``make signoff`` was started without ``SIGNOFF_RECORD=--record`` and
stopped during the tile's sign-off; ``make signoff
SIGNOFF_RECORD=--record`` then ran on the same build, where every layout
stage was up to date, and signed off both levels from the start. The
project's checks ran after them on the same build, each pinned to its own
cores (sign-off at 8 threads, checks at 4); ``make release`` (run
release-12) ran beside the checks.

Sign-off, as printed (shortened)::

    SIGNOFF PASS trg_channel: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    PASS  slack        66 of 66 items passed, 287 s
    PASS  coverage     3 of 3 items passed, 303 s
            note: lines: 99.4% by the design's own bench alone, which is what binds at a release
            note: branches: 98.3% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 1118 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 3, 19, 26, 30 (all): lost resets, as in signoff-13
            note: control: set aside by rule, without proof, and redrawn: 95, 102, 113
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 114 (control): rtl/trg_qualifier.sv:55: u_reset_release.core_ready stuck at 0 in '!core_ready', in the logic of u_spine0.u_qualifier.u_bounds_gate.enable
    PASS  drc          3 of 3 items passed, 1284 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS albertite_trg: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Figures of the top: setup +0.106 ns (goal at least +0.100 ns; release 2.3
+0.209 ns), hold +0.041 ns (goal at least +0.028 ns; release 2.3 +0.043
ns), power 40.16 mW (goal at most 45.0 mW; tiles 26.71 mW; release 2.3
40.21 mW), clock-pin slew 80 ps at the typical corner (tile 85 ps), static
drop 0.166% (tile 0.030%), 26,380 cells in sign-off's count (27,669 at
synthesis), 34,227 placed, 579,737 um2 of cells with the spares, coverage
99.4% of lines and 98.6% of branches (98.3% by the top's own bench alone),
mutants 26 of 30 (25 by the top's own bench alone; the wait flag's mutant
7 falls to the power-up bench) and 19 of 20 in control logic. The tile,
signed off again, reads as in signoff-13: setup +0.331 ns, hold +0.049 ns,
6.67 mW, 13,777 cells, lines 100% and branches 98.4%, mutants 27 of 30 and
16 of 20.

The worst setup paths of the top are the trackers' peak averages: from the
record writer's peak register through the target's choice and the shared
subtraction, shift and addition (+0.106 ns, 34 gates; the register's
output drives 143 fF), and from the tile's y (+0.122 ns). The worst hold
path is a scan link into a tracker's ``THRESH`` copy (+0.041 ns).

The project's own checks then ran on the build at ``fcdddee`` (the clone
took ``420f402``, which changes the integration notes alone, while they
ran, for the hand-off below)::

    pass utilization 0.649                                               (576,166 um2 of 887,209 um2; 65.3% with the spare cells)
    pass utilization 0.649 within the release's ceiling of 0.650
    flat timing: pass in func, shift and capture, slow and fast; setup +0.084 ns, hold +0.041 ns;
                 skew 0.395 ns over 10558 sinks, insertion 1.952 ns
    SCAN-SHIFT PASS: 24 chains, A_MEN 0 on 4 SRAMs at every edge of 729 shift cycles
    CAPTURE PASS: 10554 flops compared with the functional netlist (3 seeds)
    SHIFT-EXIT PASS (4 runs), X-CHECK PASS
    COMPARE PASS (4 of 4 seeds; release 1.0 with release 2.2's mends and release 2.3's tracker)
    MBIST: 36 of 36 runs pass; SRAM-MODEL PASS
    level targets: pass
    pass fill timing trg_channel: setup figure +0.1769 ns
    pass fill timing albertite_trg: setup figure +0.0413 ns (at u_spine0/u_tracker/peak_q[19]); hold with fill +0.0384 ns
    check-area-bad: every bad input failed as it must
    powerup, RTL: 304 of 304 runs pass
    powerup, netlists: 128 of 128 runs pass
    powerup, netlists in four states: 0 of 8 runs pass                  (a listed miss)
    powerup, netlists in four states with the divider at 0: 8 of 8 runs pass
    ANTENNA PASS: albertite_trg: no violation in 31 rules
    ANTENNA PASS: trg_channel: no violation in 31 rules
    PINS PASS: 292 pins equal to build/checks/pins_1_2/3_pins.def in order, layers, shapes and places
    CASES PASS: 11 cases differ from release 2.0's only in ID[7:4]
    REGEN FAIL: 1 of 297 files missing, extra or different              (tests/cases/tracker_form_bad unlisted)
    CLEAR-ARCS PASS: build/signoff/albertite_trg/layout/final.v        (10,548 clear pins; class (b) +0.208 ns setup, +0.666 ns hold)
    CLEAR-ARCS FAIL: release 1.4: 51 failures                           (bad input, as it must)
    resets: 6 of 6 runs pass
    directed, RTL: 4 of 4 runs pass
    settle, RTL: 6 of 6 runs pass
    tracker form: registers and outputs equal to 26731f5's
    checks: check-powerup-netlists-four-state failed
    checks: check-cases failed
    checks: check-cases-bad failed

``make signoff`` ended with status 2 after 2 hours 35 minutes (its second
start, 04:13 to 06:48 UTC; the layouts were built from 03:54 on). The case
check failed on ``tests/cases/tracker_form_bad``, the tracker form proof's
bad input, which commit ``3ddcd13`` added without listing it among the
files that no generator writes; CI found the same at ``ce08ab5``. Commit
``3872ef2`` lists it and changes nothing else; with the clone at that
commit, ``make check-cases check-cases-bad`` then passed on the same build
(REGEN PASS, 296 files in 6 sets, and every bad input failing as it
must). Every other check and bad input passed, but the listed four-state
power-up runs.

The top's utilization passes the window and the ceiling, by 520 um2 (record
albertite_trg-18). The clear-arc check's class (b) worst is now +0.208 ns
(release 2.3 +0.061 ns), from a record writer's ``read_done`` clear to
``s_axi_rresp``; the tiles' threshold registers behind the AXI reset's
clear of ``TRK_EN`` read +0.339 ns and more (release 2.3 +0.489 ns).

``make handoff`` ran at ``420f402`` on this build, after the integration
notes took its clock insertion (1.446, 0.915 and 0.615 ns from the ``clk``
pin; its first run failed its check on the notes' release 2.3 figures, as
it must): hand-off check pass, 23 files; timebase budget setup +1.132 ns
from the macro and +1.002 ns into it, hold +0.166 ns and +0.222 ns; the bad
run fails at -0.768 ns. Supply currents (``make power-shift``,
``power-mbist``): workload 33.5 mA, shift 33.2 mA (random data) and 45.3 mA
(every flop toggling), memory test 48.2 mA (samples held) and 127.4 mA
(samples at full rate), by the method of record power-02.
