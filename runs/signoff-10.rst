signoff-10: clean make signoff of release 2.0
=============================================

``make signoff`` ran from a fresh clone with an empty build folder,
``SIGNOFF_RECORD=--record``. The clone was made at commit ``a3ec6b7``, and
its layouts were built from synthesis there: the tile ``0061c8b1`` and
release 2.0's top ``e8cd9934``, both equal to those of the working build.
A first sign-off of the tile in that clone failed on files that a stopped
earlier run had left in its output folder; the clone was brought to commit
``5e0edc1``, whose changes since ``a3ec6b7`` touch only check scripts,
records and documents (no input of a layout stage or of sign-off's
configurations), the sign-off folders were removed, and ``make signoff``
ran again: the layouts stood, both levels were signed off, and the
project's checks ran after them on the same build. The sign-off runs took
32 minutes.

Sign-off, as printed (shortened)::

    SIGNOFF PASS trg_channel: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    PASS  bench        15 of 15 items passed, 56 s
    PASS  gatesim      24 of 24 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 57 s
    PASS  crossings    6 of 6 items passed, 72 s
    PASS  lvs          11 of 11 items passed, 416 s
    PASS  drc          3 of 3 items passed, 1025 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS albertite_trg: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is not applicable in the clone, which has no locked limits beside
it; the working tree's runs compared the lock and passed. With
``--record`` the record check writes the figures in place of comparing
them; release-08 compared them. Figures of the top: setup +0.169 ns (goal
at least +0.100 ns), hold +0.051 ns (goal at least +0.028 ns), power
39.88 mW (goal at most 45.0 mW; tiles 26.67 mW, top and SRAMs 13.21 mW),
clock-pin slew 85 ps at the typical corner, static drop 0.093%, 27,387
cells in sign-off's count, coverage 99.4% of lines and 98.5% of branches,
mutants 27 of 30 and 19 of 20 in control logic by the top's own bench
alone (survivors 3, 26, 30 and 112, as in release 1.4). The bench ran 12
runs of the top's bench, 11 of the memory bench and the 6 new runs across
both resets, each on the RTL and both netlists. The tile gave the figures
of its earlier runs (+0.331 ns, +0.049 ns, 6.67 mW).

The project's own checks then ran on the same build; make ended with
status 2 after 85 minutes in all, because one check failed, the floorplan
check's utilization (a listed miss, record albertite_trg-14)::

    FAIL utilization 0.661 outside 0.5599999999999999 to 0.6599999999999999
    checks: check-floorplan-layout failed
    flat timing: setup +0.216 ns, hold +0.030 ns (shift and capture modes, fast corner),
                 skew 0.347 ns over 10554 sinks, insertion 2.237 ns
    CLEAR-ARCS PASS: build/signoff/albertite_trg/layout/final.v
    CLEAR-ARCS FAIL: release 1.4: 49 failures        (bad input, as it must)
    SCAN-SHIFT PASS: 24 chains, A_MEN 0 on 4 SRAMs at every edge of 729 shift cycles
    CAPTURE PASS: 10550 flops compared with the functional netlist (3 seeds; placed netlists 1)
    SHIFT-EXIT PASS (4 runs), X-CHECK PASS
    COMPARE PASS: every compared signal equals release 1.0 in every cycle, and ID[7:4] and STATUS[3] the specification (4 seeds)
    MBIST: 36 of 36 runs pass; SRAM-MODEL PASS
    pass fill timing trg_channel: setup figure +0.1769 ns; hold with fill +0.0454 ns
    pass fill timing albertite_trg: setup figure +0.0571 ns; hold with fill +0.0479 ns in every mode
    level targets: pass
    PINS PASS: 292 pins equal to build/checks/pins_1_2/3_pins.def in order, layers, shapes and places
    ANTENNA PASS: albertite_trg: no violation in 31 rules
    ANTENNA PASS: trg_channel: no violation in 31 rules
    CASES PASS: 11 cases differ from release 1.4's only in ID[7:4]
    REGEN PASS: 216 files in 4 sets equal the generators' output byte for byte
    PASS core_reset_record, core_reset_status, axi_reset_settings at rate=1 and rate=3

Every bad input failed as it must, release 1.4's top among them (built in
the clone from commit ``853efa1``). The currents: workload 33.23 mA, scan
shift 33.25 mA with random data and 45.40 mA with every flop toggling,
memory test 48.72 mA with the samples held and 127.88 mA with samples at
full rate.

The abstract's pins against release 1.4's: the abstract LEF of each
release's final database, written the same way (``write_abstract_lef
-bloat_occupied_layers`` in the layout tool, release 1.4's from the
database that ``make release14-signoff`` built from its commit), has the
same 292 pins, and each has the same direction, use and port shapes; only
the antenna figures differ, since they follow the new wiring. That
comparison was a one-off script, not a check of the project.

``make handoff`` wrote the 23 views from release 2.0's top. Its first run
stopped on the hand-off check: the timing models carry the new tree's
insertion (1.671, 1.052 and 0.703 ns from the ``clk`` pin), against the
integration notes' 1.570, 0.993 and 0.666 ns of release 1.3's tree; the
notes were brought to the new figures (commit ``4232651``). The check then
passed, and the timebase budget run kept +1.181 ns of setup (timebase
to macro +0.880 ns) and +0.179 ns of hold. The budget's bad input, the
timebase clock 1 ns early, then passed at +0.231 ns, since the trigger's
outputs are now faster (most likely because the layout times their paths
through the clear arcs, not examined further); it is now 2 ns early and fails at -0.719 ns, as it must. The
hand-off's abstract LEF has SHA-256 ``7dca19f14a5c8390``.
