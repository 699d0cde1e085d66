trg_channel-01: first tile layout at NCOEF 6
============================================

This run took the finished tile RTL through synthesis, floorplan, scan swap,
power grid, pins, global placement with scan stitching, repair, clock tree
and the ECO stage (``make 7_eco-trg_channel views-trg_channel``). The die
width of 491.52 um came from the first floorplan estimate; run
trg_channel-02 has the width that the top's synthesized area gives (see
*Albertite-TRG floorplan*, section Derivation of the sizes).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 10,780, of them 1,201 registers
   * - Cell area
     - 149,129 um2
   * - Cell area with scan flops
     - 166,602 um2
   * - Synthesis estimate of the clock
     - met with 0.01 ns to spare

The slowest path in the estimate runs from the active coefficient set into the
products (``u_mac/coef[0][3]`` to ``u_mac/product[0][0][21]``).

Layout
------

The core is 481.92 x 597.24 um (158 rows), 57.9% full at the floorplan. The
four chains hold 301, 300, 300 and 300 flops.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (slow), ns
     - TNS, ns
     - Hold WNS (fast), ns
     - Cell area, um2
   * - 4_gplace
     - +0.18
     - 0.00
     - -0.02
     - 170,392
   * - 5_repair
     - +0.42
     - 0.00
     - -0.02
     - 171,630
   * - 6_cts
     - +0.26
     - 0.00
     - +0.03
     - 175,331
   * - 7_eco
     - +0.42
     - 0.00
     - +0.03
     - 174,943

Up to 5_repair the clocks are ideal, so hold there is not meaningful. The
figures use placement parasitics, scan flops, the clock gates, 5% derates
and the 0.21 ns setup uncertainty. The worst register paths after placement
are the products of the multiply-accumulate::

    u_mac/coef[0][1]  -> u_mac/product[0][0][21]   slack 0.42
    u_mac/coef[3][2]  -> u_mac/product[0][3][21]   slack 0.46
    u_follower/release_q[3] -> u_follower/state[17] slack 0.46

Behind the tree the closest path was the recovery check from ``rst_n``,
which has 60% of the period outside the tile, to ``u_follower/state[0]``
with 0.12 ns to spare (stage report). The tree reached the registers at 0.90
to 0.96 ns with 58 ps of skew, within the tile's budget of 1.3 ns. The mean
clock arrival at the registers was 0.898 ns at the slow corner and 0.394 ns
at the fast one; the top's tree has to deliver ``clk`` to the tile pin with
that latency behind it.

The placed, stitched netlist of 4_gplace was proved equal to the RTL with
``scan_en`` held at 0, and the floorplan check passed on it (``make ci-flow``).

Decisions
---------

Timing is met by more than the 0.36 ns margin, so no RTL change was asked
for. The layout reads the flow platform's technology LEF rather than the
kit's: an early sign-off run on a trial top layout stopped because the kit's
LEF names a TopVia1 generate rule (``viaTop1Array``) that the reader of
sign-off, which takes the platform's LEF, does not know.

Not checked
-----------

Nothing was routed, so there is no overflow, DRC or extracted timing yet. The
slacks rest on placement estimates. The recovery slack at the tile's reset
pin is small and depends on the 60% budget that the top gives the tile.
