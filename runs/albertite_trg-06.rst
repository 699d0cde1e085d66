albertite_trg-06: top at NCOEF 8
================================

The top at NCOEF 8 with the views of trg_channel-03, through the ECO stage,
from a clean build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (tiles and SRAMs as one cell each), registers
     - 25,371, 4,551
   * - Top cell area with scan flops
     - 478,793 um2
   * - Die, core
     - 2124.00 x 1413.72 um, 2093.76 x 1383.48 um
   * - Spine, side columns, north strip
     - 285.34 um high, 232.16 um wide, 86.94 um high
   * - Utilization at the floorplan, after placement
     - 54.0%, 57.7%
   * - Chains
     - 8 of 568 and 569 flops; the divider register kept off
   * - ``scan_en`` tree
     - 1,062 cells to 4,572 pins

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ns
     - TNS, ns
     - Hold WNS, ns
   * - 4_gplace
     - -0.73
     - -11.08
     - -0.65
   * - 5_repair (placed, ideal clocks)
     - +0.31
     - 0.00
     - -0.69
   * - 6_cts
     - +0.22
     - 0.00
     - +0.04
   * - 7_eco
     - +0.24
     - 0.00
     - +0.04

The placed slacks are at the slow corner with placement parasitics, scan
flops, clock gates, 5% derates and 0.21 ns of setup uncertainty. The tiles
are timed by their Liberty views and the SRAMs by the kit's, so the slack
leaves out paths inside the tiles. After placement the worst register paths
are the SRAMs' read data into their capture registers::

    u_record_ram1/u_sram -> u_spine1/u_record_writer/read_data[28]   slack 0.31
    u_record_ram1/u_sram -> u_spine1/u_record_writer/read_data[24]   slack 0.32

The hold misses before the tree are on the SRAMs' data and address pins with
ideal clocks; the tree's hold repair (605 buffers) clears them. After the
ECO stage the closest paths are the AXI read data outputs against the
forwarded clock, which meet hold by 0.04 ns.

The tree reached the top's registers and the SRAM clock pins at up to
1.79 ns (SRAMs at 1.56 to 1.79 ns) and the tiles' clock pins at 0.68 to
0.79 ns, so that the tiles' registers, 1.08 ns behind their pins, line up
with the top's. The mean clock arrival at the top's registers is 1.724 ns at
the slow corner and 0.763 ns at the fast one: the sample and timebase budgets assume the outside clock at
that latency, and the chip team has to clock the timebase's registers with
it.

The placed, stitched netlist was proved equal to the RTL with ``scan_en``
and ``test_mode`` at 0 and the tiles and SRAMs compared at their pins. The
floorplan check passed.

Not checked
-----------

Nothing was routed, and flat timing across the tiles (insertion delay and
skew over all registers) was not run. A trial global route of this run's
7_eco database, outside the flow, with layer adjustments of 0.65 on Metal2,
0.5 on Metal3 and 0.15 above, left 805 tracks of overflow on 652 gcell edges
(Metal2 and Metal3 almost all), where the tile of trg_channel-03 had none::

    Metal2   46.54%   0 / 4 / 366
    Metal3   60.74%   3 / 0 / 385
    Tightest area (1008.2, 1051.2) (1037.0, 1080.0) um: 109%

Most of the overflowing edges lie in the gap between the two SRAM columns,
and in the north strip and the spine east of the middle. Their nets are the
register file's per-channel settings and the coefficient bus on their way from the north
strip down to the spine, and the SRAMs' read data going up. That traffic has
only the 20.16 um gap and the side columns, while TopMetal1 above the SRAMs
is 18% used. A wider gap, or a rule that sends these buses over the SRAMs on
TopMetal1, is the next change to try once routing is part of the flow.
