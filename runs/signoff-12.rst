signoff-12: clean make signoff of release 2.2
=============================================

``make signoff`` ran from a fresh clone with an empty build folder,
``SIGNOFF_RECORD=--record``, at commit ``b5fc3c0``. The build rebuilt
release 2.1's tile and top from commit ``4cdd918`` (``0061c8b1`` and
``a5f980af``, as the flow checks), synthesized release 2.2's levels (the
top like release 2.1, 26,427 cells), and ran the two ECO stages: the tile
``48d1a1a9`` and the top ``54613da2`` (``final.def`` SHA-256 prefixes),
equal to those of the trial build of record albertite_trg-16. Both levels
were signed off, and the project's checks ran after them on the same build,
each pinned to its own cores (sign-off at 8 threads, checks at 4).

Sign-off, as printed (shortened)::

    SIGNOFF PASS trg_channel: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    ERROR coverage     1 of 2 items passed, 167 s
            error run: run case=burst_end of albertite_trg_directed_tb does not pass: the last line is 'PASS burst_end', not BENCH PASS
    ERROR mutants      0 of 1 items passed, 354 s
    SIGNOFF FAIL albertite_trg (not signed off): 27 passed; failed: coverage, mutants; not applicable: lock, frozen, rebuilt, faults, record

The directed runs, new in this release and run by sign-off as an extra
bench, ended on their case's verdict, and sign-off takes an extra bench's
run as passed only on a last line ``BENCH PASS``. With the bench mended
(commit ``def4e76``, which changes no design or layout file), the top was
signed off again on the same build into a folder of its own
(``build/signoff/albertite_trg.rerun``), with ``--record``::

    PASS  bench        15 of 15 items passed, 433 s
    PASS  coverage     3 of 3 items passed, 439 s
    PASS  slack        66 of 66 items passed
    PASS  mutants      2 of 2 items passed, 1294 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 3, 19, 26, 30 (all), 114 (control): as in signoff-11
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS albertite_trg: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Figures of the top: setup +0.413 ns (goal at least +0.100 ns), hold +0.048
ns (goal at least +0.028 ns), power 40.12 mW (goal at most 45.0 mW; tiles
26.71 mW; release 2.1 read 40.11 mW), clock-pin slew 80 ps at the typical
corner (tile 85 ps), static drop 0.169% (tile 0.030%), 26,419 cells in
sign-off's count, coverage 99.4% of lines and 98.5% of branches, mutants
26 of 30 (25 by the top's own bench alone) and 19 of 20 in control logic.
The tile: setup +0.331 ns, hold +0.049 ns, 6.67 mW, 13,777 cells, lines
100% and branches 98.4%, mutants 27 of 30 and 16 of 20 in control logic.
The tile's survivors include mutant 96, the y = 0 end's condition set
whatever the low threshold, which the third directed case added after this
run (``+case=end_at_zero``, commit ``6338277``) kills, as ``make
check-directed-bad`` shows on a copy of the RTL with that change; the
sign-off runs above predate that case.

The project's own checks then ran on the build at ``b5fc3c0``::

    pass utilization 0.645 within the release's ceiling of 0.650      (572,655 um2; 64.9% with the 224 spare cells)
    flat timing: pass in func, shift and capture, slow and fast; setup +0.342 ns, hold +0.048 ns;
                 skew 0.388 ns over 10558 sinks, insertion 1.951 ns
    SCAN-SHIFT PASS: 24 chains, A_MEN 0 on 4 SRAMs at every edge of 729 shift cycles
    CAPTURE PASS: 10554 flops compared with the functional netlist (3 seeds; release 2.1's placed netlists 1, 10553 flops)
    SHIFT-EXIT PASS (4 runs), X-CHECK PASS
    COMPARE FAIL: 10 cycles differ from release 1.0                      (seed 1; seeds 2 to 4 pass)
    MBIST: 36 of 36 runs pass; SRAM-MODEL PASS
    level targets: pass
    pass fill timing trg_channel: setup figure +0.1769 ns (hold with fill +0.0454 ns)
    pass fill timing albertite_trg: setup figure +0.2905 ns (hold with fill +0.0448 ns)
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
    CLEAR-ARCS PASS: build/signoff/albertite_trg/layout/final.v        (10,548 clear pins; class (b) +0.106 ns setup, +0.650 ns hold)
    CLEAR-ARCS FAIL: release 1.4: 51 failures                           (bad input, as it must)
    resets: 6 of 6 runs pass
    directed, RTL: 3 of 3 runs pass
    checks: check-compare failed
    checks: check-compare-bad failed
    checks: check-powerup-netlists-four-state failed

make ended with status 2 after 2 hours 23 minutes (16:48 to 19:10 UTC),
on those three checks; the top's second sign-off ran beside the checks. Every other check and every
bad input passed. The bad inputs of the comparison failed as they must, but
the two read-data mutants also differed from release 1.0 on the record
read below, so the target failed on them too.

The comparison with release 1.0 failed on seed 1: a record read that a
core reset meets, which release 2.2 answers SLVERR with data 0 where
release 1.0 answered OKAY, the behaviour that release 2.2 mends. The
comparison now applies release 2.2's two mends to release 1.0's RTL (commit
``bde884b``); on the same RTL it passed 4 of 4 seeds, and every bad input
failed on its own difference (``make check-compare-bad``). That run, at commit ``25ef9a0`` on the same
build, also took again the other checks that changed after ``b5fc3c0``:
the directed runs (3 of 3, and their bad inputs: release 2.1's RTL fails
the first two, the y = 0 mutant the third), the cases and their bad inputs
(REGEN PASS, 296 files, with the directed runs' patch listed as not
generated), and the pin script on its own (PINS PASS, 292 pins). The flat skew reads 5 ps more
than release 2.1's 0.383 ns: the AXI tree's leaf that the new register
took has a twin on the same parent net, whose one more load makes the
leaves under that parent later, among them ``u_axi_slave/address[2]``.
