trg_channel-03: tile at NCOEF 8
===============================

The tile at NCOEF 8, 508.32 um wide as the top's area asks (see
albertite_trg-05), through the ECO stage, with ``make ci-flow`` from a clean
build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - trg_channel-02 (NCOEF 6)
     - trg_channel-03 (NCOEF 8)
   * - Cells, registers
     - 10,780, 1,201
     - 13,800, 1,437
   * - Cell area, synthesized
     - 149,129 um2
     - 187,158 um2
   * - Cell area with scan flops
     - 166,602 um2
     - 208,066 um2
   * - Die
     - 480.48 x 623.70 um
     - 508.32 x 733.32 um
   * - Core, utilization at the floorplan
     - 470.88 x 612.36 um, 57.8%
     - 498.72 x 721.98 um, 57.8%
   * - Utilization after placement
     - 59.4%
     - 59.4%
   * - Setup WNS, 4_gplace / 5_repair, ns
     - +0.28 / +0.61
     - +0.20 / +0.47
   * - Setup WNS, 6_cts / 7_eco, ns
     - +0.53 / +0.56
     - +0.45 / +0.48
   * - Hold WNS, 6_cts, ns
     - +0.03
     - +0.04
   * - Tree latency, skew
     - 0.94 to 0.98 ns, 34 ps
     - 1.08 to 1.12 ns, 45 ps
   * - Chains
     - 301, 300, 300, 300
     - 360, 359, 359, 359

The slacks are at the slow corner with placement parasitics, scan flops,
clock gates, 5% derates and 0.21 ns of setup uncertainty; TNS is 0 at every
stage. The worst register paths after placement::

    u_mac/product[1][1][0]  -> u_mac/low_half[1][22]    slack 0.47
    u_follower/release_q[3] -> u_follower/state[16]     slack 0.48
    u_mac/coef[3][0]        -> u_mac/product[0][3][21]  slack 0.49

The tree's latency of 1.08 to 1.12 ns stays within the tile's budget of
1.3 ns. The mean clock arrival at the registers after the ECO stage is
1.079 ns at the slow corner and 0.474 ns at the fast one. ``scan_en`` drives
1,444 pins through a tree of 300 cells. The floorplan check passed, and the
netlist of 4_gplace was proved equal to the RTL with ``scan_en`` at 0.

The tile's scan ports now take the tile's 60% budget like its other ports,
as the tile's sign-off configuration gives every port in functional mode.

Nothing was routed: overflow, DRC and extracted timing are still open.
