power-02: supply current during scan shift and the memory test, release 1.3
============================================================================

Release 1.3 adds the memory test, which reads or writes all four SRAMs in
every cycle for 36.46 us, so the tester and the chip's grid see a current
that the workload never draws. This record gives the macro's mean current
in the two test modes beside the workload's, all at the typical corner
(1.20 V, 25 C). The macro has one supply pair (VDD, VSS), so each current
is the power over 1.20 V, and the split below is by part of the macro.

The figures come from release 1.3's routed layout (top ``81bae00d``, tile
``0061c8b1``) in the clean run signoff-08 (commit ``814240c``), where ``make
checks`` ran these targets, with each level's netlist and typical
parasitics from its sign-off run. A working-build run on layout
``10102cf2`` gave the same figures within 0.02 mW. The simulator runs both
levels' routed netlists without cell delays, the timer prices the activity
with the tiles linked as modules, and the SRAMs are priced by their own
accesses from their Liberty. The workload's figure is sign-off's power
check of the top on ``case=traffic mode=workload``, in which each tile
counts with the 6.667 mW of its own run. The commands were::

    make power-shift
    make power-mbist
    make power-mbist-stream
    make power-mbist-estimate

The memory test run
-------------------

``checks/mbist_power_tb.sv`` starts the test as the interface prescribes:
it writes 1 to ``MBIST_CTRL``, reads ``BUSY`` back, and after the window
polls ``MBIST_STATUS`` until ``BUSY`` reads 0. It then requires ``DONE``,
no failing SRAM and all four ``MBIST_RESULT`` words at 0, with the kit's
SRAM model. The activity window opens at W+264, the first element that
reads and writes with the controller's pipeline full, and closes at
W+5104, 23 edges before ``DONE``. A status read just after the window must
still see ``BUSY``. The window holds 4,840 cycles, in which each SRAM saw
2,538 reads and 2,302 writes. It leaves out the solid background's first
element (256 writes) and the last 23 cycles.

On a tester the memory test is a pattern of its own, and the tester holds
the inputs that the test leaves unused, so the default run holds
``smp_valid`` low, ``smp_data`` at 0 and ``trig_arm`` low, and the bus is
idle inside the window. The specification lets the channels run on while
the test runs, so a host may also start it during traffic. That case,
``make power-mbist-stream``, configures the channels with the memory test's
``clean`` case, streams its pairs at full rate from 1,200 pairs before the
start to the test's end and re-arms the trigger after each fraction (72
triggers). Full rate is the rate of the workload's streams, whose average
over the whole workload run is 28% valid because of its pauses.

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - ``clk``
     - Power
     - Current
     - Against the workload
     - Source
   * - Workload (sign-off's power check)
     - 140.6 MHz
     - 40.15 mW
     - 33.45 mA
     - 1.00
     - sign-off of the top, run signoff-08
   * - Scan shift, random data
     - 25 MHz
     - 39.78 mW
     - 33.15 mA
     - 0.99
     - ``make power-shift``, simulated
   * - Scan shift, every scan flop changing in every cycle
     - 25 MHz
     - 54.54 mW
     - 45.45 mA
     - 1.36
     - ``make power-shift``, simulated
   * - Memory test, samples held (tester)
     - 140.6 MHz
     - 58.18 mW
     - 48.48 mA
     - 1.45
     - ``make power-mbist``, simulated
   * - Memory test, samples at full rate
     - 140.6 MHz
     - 153.04 mW
     - 127.53 mA
     - 3.81
     - ``make power-mbist-stream``, simulated
   * - Memory test, estimate with the rest at the workload's figure
     - 140.6 MHz
     - 75.8 to 78.1 mW
     - 63.1 to 65.1 mA
     - 1.89 to 1.95
     - ``make power-mbist-estimate``, from the Liberty

The split by part, in mW, with the SRAMs by their accesses:

.. list-table::
   :header-rows: 1

   * - Case
     - Top's own cells
     - Four tiles
     - Four SRAMs
   * - Workload
     - 13.44
     - 26.67
     - 0.04
   * - Scan shift, random
     - 17.61
     - 21.63
     - 0.54
   * - Scan shift, toggling
     - 25.16
     - 28.78
     - 0.59
   * - Memory test, samples held
     - 18.78
     - 3.39
     - 36.00
   * - Memory test, samples at full rate
     - 34.83
     - 82.19
     - 36.00

With the samples held the SRAMs draw 62% of the memory test's power (9.00
mW each) and the tiles sit idle. With samples at full rate the tiles draw
20.4 to 20.6 mW each, three times their 6.667 mW on the workload, and the
top's flip-flops 19.6 mW against 8.7 mW with the samples held. The
estimate from the Liberty gives the SRAMs 33.31 mW over the whole test and
adds the workload's 40.15 mW for the rest of the macro. That lies between
the two simulated cases, so the estimate is not a bound for either.

The timer's own SRAM figure is lower (30.35 mW over the window), since it
weights the clock pin's read and write entries by the enables' duty as if
they were independent. Within one cycle that weighting is exact, so the
cycle-by-cycle figures below keep it.

.. list-table::
   :header-rows: 1

   * - Case
     - 20 single cycles
     - Highest cycle
     - Profile estimate, 0.1 ns bins
     - Over the highest 1 ns
   * - Scan shift, random
     - 38.85 to 40.11 mW
     - 33.43 mA
     - 2,579 mA
     - 1,052 mA
   * - Scan shift, toggling
     - not cut into cycles
     - --
     - 3,802 mA
     - 1,510 mA
   * - Memory test, samples held
     - 54.90 to 56.59 mW
     - 47.16 mA
     - 226 mA
     - 137 mA
   * - Memory test, samples at full rate
     - 149.04 to 158.78 mW
     - 132.32 mA
     - 1,430 mA
     - 608 mA

The memory test's single cycles lie in its second element and alternate
between a read and a write (56.5 and 54.9 mW with the samples held). The
profile places each cell's energy between the earliest and latest arrival
at its output, so it is the timer's estimate, not a measured waveform.

For the tester and the chip's grid
----------------------------------

The tester's supply must give at least 48.5 mA in the memory test and
45.5 mA in shift with toggling data at the typical corner, against 33.5 mA
on the workload. The corners were not run. Within a cycle the shift draws
its charge in the first nanoseconds after the edge (about 1 A over the
highest 1 ns for random data), so the tester's supply and its decoupling
see a pulse at 25 MHz far above the mean.

The chip's grid was analysed for static drop on the workload alone:
0.094% (VDD) and 0.043% (VSS) at the top, 0.030% in the tile, against
1.5% each. The highest mean current here, the memory test during traffic,
is 3.8 times the workload's. Scaled in proportion, the drop would stay
well inside the limit, but that is a reading of the workload's analysis,
not an analysis of this current, whose distribution differs (the SRAMs
and tiles carry most of it).

Changes on the way
------------------

Release 1.3's top holds groups of spare cells beside its units (the
memory test among them). Their outputs drive no net, and the power check
counted them (192) and four unused AXI address bits as unannotated
drivers, so every run stopped. The check now passes a
driver whose fanout is itself alone and reports the count::

    pass parasitics: every loaded driver annotated (196 drivers without a load)

``make power-parasitics-bad`` cuts the tiles' parasitics after their first
net and must stop the report (60,236 loaded drivers unannotated).

The documented power-up order leaves the memory test's controller unknown
in the netlists. ``axi_clk`` starts only as the first core reset ends, so
the AXI slave's start strobe is unknown for a few edges while the core
already runs, and the netlist takes it into the controller. The bench
applies a second core reset while the AXI reset acts. On silicon the
divider runs from power-up.

``make power-mbist`` cuts the activity file where the bench's marker
changes, since the bench runs on after the window to read the results.
``make power-mbist-bad`` shows three bad inputs failing before any report:
a stuck-at-1 cell in SRAM 2 from the test-only model (``MBIST_STATUS``
0x00000042), a window that closes after the test ends (``MBIST_STATUS``
0x00000002 after the window) and the activity file without its marker's
change.

Not checked
-----------

* The slow and fast corners, glitch power and dynamic drop.
* The AXI reads after the window (the host's polling) are outside every
  figure, and the window leaves out the solid background's first element.
* The single-cycle figures cover 20 cycles of one element, and the toggling
  shift was not cut into cycles.
* The full-rate case uses the pairs of one case throughout. Other sample
  data, or the workload's own mix of streams and pauses during the test,
  were not run.
* The top's sign-off run that gave the workload's figure and the
  parasitics failed its record check: cell area, exceptions and setup
  slack differ from the figures recorded for release 1.2. The tile's run
  passed.
* ``make check-mbist`` fails on the netlists: its synthesized runs cannot
  read their netlist (a path without the design's folder) and its routed
  runs read ``MBIST_STATUS`` as unknown after the documented power-up. It
  was not changed here.
