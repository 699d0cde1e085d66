albertite_trg-03: finished top RTL on the first tile width
==========================================================

The finished top RTL, with the tile of trg_channel-01 (491.52 um wide), went
through placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (tiles and SRAMs as one cell each)
     - 25,181, of them 4,527 registers
   * - Top cell area with scan flops
     - 476,394 um2
   * - Utilization at the floorplan
     - 47.4%, against the plan's 53%
   * - Setup WNS, 4_gplace
     - -0.71 ns (TNS -10.28 ns)
   * - Setup WNS, 5_repair
     - +0.15 ns (TNS 0)

The top came out about 50% larger than the plan's 320,000 um2 and the tile
smaller than its 232,000 um2, so the tile width of the first estimate left
the top's rows too empty. ``flow/plan.tcl`` gave 480.48 um for the tile,
which trg_channel-02 and albertite_trg-04 use.

Synthesis estimated a miss of 0.44 ns from ``s_axi_aresetn`` to
``u_commit_pipe/ack_q[0]`` through the synchronizer's test bypass. In the
layout, with ``test_mode`` held low, ``s_axi_aresetn`` reaches only the first
stage of its synchronizer (slack 6.37 ns), so no RTL change follows from it.
