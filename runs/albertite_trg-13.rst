albertite_trg-13: the top of release 1.3, with the memory test and spare cells
==============================================================================

The top's RTL now holds the memory test of the four record SRAMs (commit
``97f667b``, *Albertite-TRG specification*, section Memory test), and its
flow places the SRAM capture registers at their pins before the chains are
stitched and adds spare cells after stitching (commit ``948e122``). The tile
is unchanged (``final.def`` ``0061c8b1``). Every stage of the top ran again
from synthesis on the locked outline; the floorplan, grid and pins are
release 1.2's. Synthesis gave 27,358 cells against 24,362 in release 1.2,
and the placed controller with its comparators holds 215 cells.

What the layouts showed
-----------------------

#. The tree builder put two inverters between the AXI clock divider's
   register and its buffer, on a net that carries no clock of its own in
   the tree's view. They only delayed ``axi_clk``. The tree step now takes
   such cells off that net again before it hangs the divider on the clock
   pin ("cts: 2 cells taken off the divider's output").
#. Global route after the repair stopped on one track of overflow, on one
   vertical gcell edge at (1109, 1296) um: the north mouth of the gap
   between the SRAM columns, at the north-west corner of SRAM 3. The wires
   there came up the gap from the spine and the memory test controller's
   operations and results went down it. The Metal2 cut over the north strip
   started at 1300.0 um, inside the gcell 1296.0 to 1303.2 um, and a gcell
   that a region only touches takes the region's cut, so the row of gcells
   along the SRAM block kept the small cut over 3 um only. The regions now
   end on the gcell grid (Metal2 cut below 1000.80 um and above 1303.20
   um): no overflow.
#. The first sign-off run failed the hold goal at +0.004 ns, in the new
   capture mode at the fast corner, on AXI slave registers fed from the
   ``s_axi`` ports. In capture mode ``clk`` reaches the AXI domain through
   the test clock mux, 0.17 ns after the core registers whose mean arrival
   the port budgets reference. The flow's extraction read those paths 44
   ps better than sign-off's. The routed ECO stage now times capture mode
   at the fast corner beside shift mode and puts a delay cell before each
   AXI slave register with a port in its fan-in whose hold is under 0.1 ns
   there (21 cells). Hold then read +0.039 ns, setup +0.157 ns.
#. The tile's sign-off, which simulates the top's RTL around the tile's
   netlist from registers at 1, stopped in all 20 runs on the record
   writer's assertion that no host read reaches it during the memory test:
   before any reset both requests read 1. The assertion now waits for the
   first reset (commit ``a77e0ce``); the logic is unchanged.
#. The fill check then failed on two gate enables of channel 0's record
   writer that take the core reset as data: +0.157 and +0.25 ns at
   sign-off, -0.002 ns with the fill, while the flow read them at +0.75 ns
   and more. The core reset's tree had reached 26 buffers. The ECO stage
   fed such loads from the synchronizer when the flow read them under 0.5
   ns; the bound is now 1.0 ns (18 loads). Hung directly on the
   synchronizer's multiplexer, the taps gave it a fanout of 20 (limit 8)
   and slowed the whole tree (recovery -0.49 ns); they now hang seven to a
   buf_16 root (three roots).
#. The first clean run of ``make signoff`` (layout ``70531644``) passed
   sign-off on both levels, but the fill check failed on seven recovery
   paths to channel 1's deskew entries: +0.22 ns at sign-off, of which the
   fill took 0.24 ns, on a tail of twelve buf_1 and buf_2 repair buffers
   with up to eight loads each (-0.021 ns against the bar of +0.030 ns).
   The ECO stage now makes every buf_1 and buf_2 between a synchronizer and
   a clear pin with under 1.0 ns of recovery slack a buf_4 (133 cells):
   +0.091 ns with fill (layout ``81bae00d``). The same run's flat timing
   check failed on one repair buffer left without a load when the taps took
   its only load; the check now names such outputs in a note.

The read paths before and after
-------------------------------

Release 1.1's top, the start of release 1.2's ECO, had its worst setup
paths on the capture registers of the SRAMs of channels 1 and 2, placed
across the SRAM block in the north strip (record albertite_trg_eco-01).
The capture registers now stand under their SRAM's data pins, two rows
deep (``reports/capture_registers.txt``), and the chains are stitched
after that. Setup at the slow corner in sign-off, worst of each channel's
64 capture registers:

.. list-table::
   :header-rows: 1

   * - Channel
     - Release 1.1's top (signoff-06)
     - This layout (``81bae00d``, sign-off's timing in the working build)
   * - 0
     - +0.49 ns or more
     - +1.017 ns
   * - 1
     - under +0.25 ns (one endpoint)
     - +1.013 ns
   * - 2
     - +0.012 ns (14 endpoints under +0.25 ns)
     - +1.056 ns
   * - 3
     - +0.49 ns or more
     - +0.989 ns

Only one endpoint of the top now has less than 0.25 ns of setup at the slow
corner: the clock gate of channel 1's record writer, whose enable takes the
synchronized core reset (+0.229 ns).

Utilization and spare cells
---------------------------

The floorplan check counts the top's own cells over its rows (887,209 um2)
and the spare cells apart:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - With the spare cells
   * - Floorplan
     - 517,224 um2
     - 58.3%
     - 58.3% (none yet)
   * - Global placement
     - 536,162 um2
     - 60.4%
     - 60.8%
   * - Routed
     - 579,666 um2
     - 65.3%
     - 65.7%

Release 1.1's top, on which release 1.2 was built, stood at 54.0% at the
floorplan and 60.4% routed (record albertite_trg-12). The
check's bounds now centre on 58% (*Albertite-TRG floorplan*, section
Derivation of the sizes).

The spares are 224 cells in 16 groups of 14, 3,570.7 um2, each group beside
the logic it serves (``reports/spares.txt``). The floorplan check found all
32 spare flops tied and off the chains.

Sign-off
--------

The final layout is ``81bae00d``. In the working build sign-off's timing,
electrical, clock and DRC checks passed on it with setup +0.229 ns (goal
+0.100 ns) and hold +0.043 ns (goal +0.028 ns), and the fill check with
+0.091 ns. The top's eight chains hold 601 and 600 flops. The clean runs
of this layout are signoff-08 and release-06.

The stricter copy of the kit's antenna deck was not run on this layout.
