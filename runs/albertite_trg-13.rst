albertite_trg-13: the top of release 1.3, with the memory test and spare cells
=============================================================================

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
     - This layout (signoff run in the working build)
   * - 0
     - +0.49 ns or more
     - +0.691 ns
   * - 1
     - under +0.25 ns (one endpoint)
     - +1.015 ns
   * - 2
     - +0.012 ns (14 endpoints under +0.25 ns)
     - +1.056 ns
   * - 3
     - +0.49 ns or more
     - +0.990 ns

Only one endpoint of the top now has less than 0.25 ns of setup at the slow
corner: the clock gate of channel 0's pending record, whose enable takes
the synchronized core reset (+0.157 ns).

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
     - 578,266 um2
     - 65.2%
     - 65.6%

Release 1.1's top, on which release 1.2 was built, stood at 54.0% at the
floorplan and 60.4% routed (record albertite_trg-12). The
check's bounds now centre on 58% (*Albertite-TRG floorplan*, section
Derivation of the sizes).

The spares are 224 cells in 16 groups of 14, 3,570.7 um2, each group beside
the logic it serves (``reports/spares.txt``). The floorplan check found all
32 spare flops tied and off the chains.

Sign-off
--------

In the working build (``final.def`` ``10102cf2``) sign-off passed every
check but ``record``, whose figures are release 1.2's: setup +0.157 ns
(goal +0.100 ns), hold +0.039 ns (goal +0.028 ns), 40.14 mW on the workload
(goal 45.0 mW), DRC clean in 1,030 s. The top's eight chains hold 601 and
600 flops. The clean runs are recorded in signoff-08 and release-06.

The stricter copy of the kit's antenna deck was not run on this layout.
