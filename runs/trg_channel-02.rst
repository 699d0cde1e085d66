trg_channel-02: tile at the width the top's area gives
======================================================

The tile was rebuilt at a die width of 480.48 um, which ``flow/plan.tcl``
gave from this tile's cell area and the top's of run albertite_trg-03, with
the scan enable held low in functional mode. Synthesis was unchanged
(10,780 cells, 149,129 um2; 166,602 um2 with scan flops).

.. list-table::
   :header-rows: 1

   * - Figure
     - trg_channel-01
     - trg_channel-02
   * - Die, um
     - 491.52 x 608.58
     - 480.48 x 623.70
   * - Core, um
     - 481.92 x 597.24
     - 470.88 x 612.36
   * - Utilization at the floorplan
     - 57.9%
     - 57.8%
   * - Setup WNS after placement (5_repair), ns
     - +0.42
     - +0.61
   * - Setup WNS after the tree (6_cts), ns
     - +0.26
     - +0.53
   * - Hold WNS after the tree, ns
     - +0.03
     - +0.03
   * - Tree latency, skew
     - 0.90 to 0.96 ns, 58 ps
     - 0.94 to 0.98 ns, 34 ps
   * - Setup WNS after the ECO stage, ns
     - +0.42
     - +0.56

The worst register paths after placement are still the products of the
multiply-accumulate and the follower's state::

    u_mac/coef[1][3]        -> u_mac/product[1][1][21]   slack 0.61
    u_mac/coef[5][1]        -> u_mac/product[0][5][20]   slack 0.61
    u_follower/release_q[3] -> u_follower/state[17]      slack 0.62

The slacks are at the slow corner with placement parasitics, scan flops,
clock gates, 5% derates and 0.21 ns of setup uncertainty. The chains hold
301, 300, 300 and 300 flops, ``scan_en`` drives 1,208 pins through a tree of
243 cells, and the floorplan check passed. The netlist of 4_gplace was proved
equal to the RTL with ``scan_en`` at 0 (``make ci-flow``). The mean clock
arrival at the tile's registers after the ECO stage is 0.934 ns at the slow
corner and 0.409 ns at the fast one, the latency that the top's tree has to
leave behind each tile's clock pin.

Nothing was routed: overflow, DRC and extracted timing are still open.
