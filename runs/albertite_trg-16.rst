albertite_trg-16: release 2.2's tile and top as ECOs on release 2.1
====================================================================

Release 2.2 mends two function faults (commit ``311e693``). The tile's
hysteresis ends a burst at a step where y is 0, and the top's AXI slave
keeps a core reset seen at a record read's execute edge for the read's
wait. Both are small: at the top one register and a few gates, in the tile
about twenty gates. The layouts had to keep release 2.1's figures: setup
+0.413 ns and hold +0.048 ns at the top, +0.331 ns and +0.049 ns in the
tile, 64.5% of the top's rows against the ceiling of 65.0%.

The final layouts are ECOs on release 2.1's routed tile and top, rebuilt on
this machine from commit ``4cdd918`` by that commit's own flow. The rebuilt
layouts equal the released ones (``final.def`` ``0061c8b1`` and
``a5f980af``), and the flow checks both prefixes before it builds on them.

Laid out anew
-------------

The first runs laid both levels out again from synthesis, as release 2.1
did. The tile routed clean, but the top did not:

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Run
     - Change
     - Result
   * - 1
     - Release 2.2's RTL, the flow as released.
     - Synthesis kept its medium build (FLOW-047: high effort rated 4.4%
       worse), 27,425 cells against release 2.1's 26,341. Detailed route:
       581 markers, 87 antenna violations and 57 wiring faults, all on
       TopMetal1 over SRAMs 0 and 3, on record writers' write data and read
       data crossing the SRAMs.
   * - 2
     - Release 2.1's RTL, with the new tile's timing views (synthesis only).
     - Medium build kept as well, 27,429 cells. The new tile's views, not
       the RTL change, turned synthesis's choice.
   * - 3
     - The top synthesized like release 2.1 (``synthesize -like`` with
       release 2.1's choices, ``tools/albertite_trg.choices``).
     - High effort stands, 26,458 cells (clock estimate missed by 0.30 ns).
       Global route overflowed by 3 tracks on 3 gcell edges at the north
       mouth of the gap between the SRAM columns (x 1109 to 1116 um, y 1274
       to 1310 um), on read data of all four SRAMs. The memory test's
       registers moved from the gap's rows (mean y 1153 um in release 2.1)
       to the north strip (mean y 1365 um), beside the AXI slave.
   * - 4
     - Run 3 with routability-driven global placement (first call, then all
       three calls).
     - The same placement and the same 3 tracks.
   * - 5
     - Run 3 with 400 rounds of the last global route in place of 150.
     - 3 tracks.
   * - 6
     - Run 3 with a placement region over the gap for the memory test
       (empty: its instance names did not match).
     - 1 track; the empty region alone moved the placement.
   * - 7
     - The memory test's registers held in that region.
     - Placement stopped (GPL-0303): the gap holds no rows.
   * - 8
     - Run 3 with 3 tracks of overflow let through (a diagnostic; the flow
       keeps its rule of no overflow before detailed routing).
     - Detailed route clean. Not used.

The placement of this top moves with any change of its netlist or its
tile's timing, and the gap's north mouth and TopMetal1 over the SRAMs are
at capacity (record albertite_trg-15). No run from synthesis was clean.

The ECOs
--------

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Run
     - Change
     - Result
   * - 9
     - Release 2.1's routed top takes on the synthesized netlist as it is.
     - All 4,806 registers changed kind (scan flops to plain flops): 5,739
       cells went and 4,820 came. Rejected, since the chains were lost.
   * - 10
     - The new netlist's registers first take release 2.1's scan flops and
       chain links (``flow/lib/scan_like.py``); the new register joins
       chain 7 (``scan_in[23]``), the shortest that holds AXI slave
       registers. Tile as in run 1.
     - 6 register inputs take another signal, 1 cell goes and 6 come,
       33,413 of 33,421 cells keep their places, routed clean. Sign-off:
       setup +0.282 ns, from ``u_channel1/env_y[0]`` into a tracker's floor
       average (the new tile's outputs are later); fanout 9 on
       ``clkbuf_leaf_12__00958_``, over Liberty's limit of 8.
   * - 11
     - The leaf's farthest load to the nearest leaf with room.
     - The new register moved 222 um. Moving the load nearest to another
       leaf instead took ``u_aclk_buffer`` 219 um away: hold -0.03 ns in the
       flow. Rejected.
   * - 12
     - The overfull leaf gets a twin on its parent net, which takes the
       east half of its loads (5 of 9).
     - Fanout met; setup still +0.282 ns.
   * - 13
     - The tile as an ECO on release 2.1's routed tile as well.
     - Tile: 3 register inputs take another signal, 2 cells go and 19
       come, 15,083 of 15,088 cells keep their places, routed clean.
       The top's synthesis with the ECO tile's views gives 26,427 cells;
       its ECO: 1 cell goes and 5 come, 33,415 of 33,421 cells keep their
       places and 32,833 of 32,856 nets their wires. Sign-off's slack,
       electrical and clock checks: tile +0.331 ns setup, +0.0485 ns hold;
       top +0.413 ns and +0.0478 ns.

Run 13 is the flow: stages ``11_update`` (tile) and ``12_update`` (top) in
``flow/lib/update.tcl``, each from its level's release 2.1 database
(``10_fill_release21.odb``, ``11_eco_release21.odb``). The log of the top's
stage in run signoff-12's build::

    [INFO ECO-0020] Of 26261 inputs of registers, blocks and output ports 6 get another signal. 3 gates of the new netlist come, 0 signals are mended by a few gates, 4 inputs of gates move. The solver proved 2636 nets equal and gave up on 0.
    [INFO ECO-0022] Registers, blocks and cells that pair by name: 1 come, 0 go, 0 change their kind, 0 their name, 0 hold the inverse. Ports: 0 come, 0 go.
    update: clkbuf_leaf_12__00958_ had 9 loads; clkbuf_leaf_12__00958__twin takes 5
    route: 0 router markers, 0 antenna violations, 0 wiring faults

What was not done: the tile's new gates and the top's new register were
placed by the ECO, not by a placement of the whole level, and the ECO's
reroute of the touched nets was not compared with a full route. Release
2.1's open points on the gap's demand, the reset trees and the TopMetal1
capacity over the SRAMs stand as they were, since the layout is release
2.1's. The sign-off of the result is run signoff-12.
