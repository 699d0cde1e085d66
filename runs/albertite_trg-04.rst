albertite_trg-04: top with the tile at 480.48 um
================================================

The finished top RTL with the views of trg_channel-02, through the ECO
stage. The scan enable is held low in the functional constraints; the
layout frees it again, so that repair also fixes hold on the shift paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 2012.64 x 1338.12 um, 1982.40 x 1307.88 um
   * - Spine, side columns, north strip
     - 319.36 um high, 176.48 um wide, 86.94 um high
   * - Top cell area with scan flops
     - 477,398 um2 over 883,511 um2 of rows
   * - Utilization at the floorplan, after placement
     - 54.0%, 56.8%
   * - Chains
     - 8, of 565 and 566 flops; the divider register kept off
   * - ``scan_en`` tree
     - 962 cells to 4,548 pins

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ns
     - TNS, ns
     - Hold WNS, ns
   * - 4_gplace
     - -0.34
     - -3.42
     - -0.66
   * - 5_repair (placed, ideal clocks)
     - +0.11
     - 0.00
     - -0.70
   * - 6_cts
     - -0.03
     - -0.03
     - 0.00
   * - 7_eco
     - -0.01
     - -0.01
     - +0.01

The placed slacks are at the slow corner with placement parasitics, scan
flops, clock gates, 5% derates and 0.21 ns of setup uncertainty; the tiles
are timed by their Liberty views, so the slack leaves out paths inside
them. The worst register paths after placement::

    u_spine0/u_tracker/floor_q[7] -> u_spine0/u_tracker/thr_high[7]   slack 0.24
    u_record_ram1/u_sram          -> u_spine1/u_record_writer/read_data[48]   slack 0.28

The hold misses before the tree are the SRAMs' write data and address pins
with ideal clocks; the tree's hold repair clears them.

The last miss behind the tree runs from the ``scan_en`` port, with half the
period outside, to the tiles' ``scan_en`` pins, whose Liberty asks 1.49 ns of
setup::

    scan_en -> (inverter chain) -> u_channel3/scan_en    slack -0.01

It exists only in the layout's timing: the functional mode holds
``scan_en`` low, and in shift the period is 40 ns. The mean clock arrival at
the top's registers is 1.643 ns at the slow corner and 0.764 ns at the fast
one. This is the latency at which the outside clock of the sample and
timebase ports is assumed, and the chip team has to clock the timebase's
registers with it.

The placed, stitched netlist was proved equal to the RTL with ``scan_en``
and ``test_mode`` at 0, the tiles and SRAMs compared at their pins. The
floorplan check passed. Nothing was routed; flat timing across the tiles was
not run.
