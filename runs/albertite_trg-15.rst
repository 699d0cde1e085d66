albertite_trg-15: the top of release 2.1, area recovered at its causes
======================================================================

Release 2.1 is a base-layer revision of the top. Its RTL adds the sample
port's wait after a core reset (``REVISION`` 3, commit ``384bbb6``; record
powerup-01 has the analysis behind it), and its layout had to bring the
top's routed utilization from release 2.0's 66.1% to 65.0% or less, without
cutting function, spare cells or margins. The outline, the pins, the
floorplan and the tile (``final.def`` ``0061c8b1``) are release 2.0's.
The final layout is ``a5f980af``: 64.5% of the rows (572,512 um2 of 887,209
um2; 64.9% with the spare cells), routed with no marker, and sign-off's
timing on it reads +0.413 ns setup and +0.048 ns hold (run signoff-11).

Where the area went
-------------------

``make report-area`` counts the top's cells as the floorplan check does,
by kind and by unit (a gate goes with the registers it feeds). Release
2.0's figures come from its layout ``e8cd9934`` and its synthesized
netlist, release 2.1's from layout ``a5f980af``.

.. list-table:: Routed, by kind (um2, cells)
   :header-rows: 1

   * - Kind
     - Release 2.0
     - Release 2.1
     - Change
   * - Registers
     - 305,296 (4,803)
     - 305,452 (4,806)
     - +156
   * - Clock gates
     - 3,516 (114)
     - 3,516 (114)
     - 0
   * - Logic
     - 191,118 (20,369)
     - 186,941 (19,666)
     - -4,177
   * - Clock tree
     - 15,027 (1,082)
     - 13,367 (1,040)
     - -1,660
   * - Reset trees
     - 12,209 (1,082)
     - 10,814 (1,027)
     - -1,395
   * - Hold buffers
     - 8,000 (611)
     - 7,457 (602)
     - -543
   * - Repair buffers
     - 39,944 (5,120)
     - 39,233 (4,917)
     - -711
   * - Tie cells
     - 5,980 (824)
     - 784 (108)
     - -5,196
   * - Antenna diodes
     - 5,149 (946)
     - 4,948 (909)
     - -201
   * - Total, spare cells apart
     - 586,240
     - 572,512
     - -13,728

At synthesis the top's cells fell from 447,286 to 439,878 um2 (27,387 to
26,333 cells in the report's count; registers +131 um2, logic -7,539 um2).
By unit the largest changes routed are the register file (-4,743 um2, of
which -4,456 at synthesis), the four SRAM wrappers (-5,160, their tie
cells), the trackers (-1,230 together) and the memory test (-925). The full
tables are ``build/checks/area/synth.txt``, ``routed.txt`` and their
comparison with release 2.0's.

The causes, and what was done at each:

#. Tie cells. Each SRAM ties 206 pins (the BIST port low, the byte mask and
   ``A_DLY`` high). Synthesis gives one tie cell of each kind, and the
   repair (RSZ-9912, "Tie cells held too many pins or too much wire: added
   824") gave each pin its own. The flow now keeps one tie cell for each
   group of at most eight pins and holds them against repair, which would
   split them again (a trial repair after the grouping added 716 back).
#. Synthesis. At high effort the top's netlist is 1,041 cells and 7,549
   um2 smaller on release 2.0's RTL, with the same estimate of the clock
   (FLOW-040: missed by 0.40 ns against 0.41 ns at the default effort). The
   tile keeps the default effort and its netlist.
#. Logic off the critical paths. Setup repair after the tree now recovers
   power and area where slack allows (``repair_timing -recover_power
   100``).
#. The clock tree. The tree builder may use inverters as well as buffers:
   1,040 cells, 13,367 um2.
#. The reset trees. In release 2.0 the placer kept the bypass multiplexers
   beside their synchronizers and repair grew each group's tree from there,
   up to 21 buffers in series (a recovery path in a trial layout ran 13
   single-strength buffers, 4.8 ns deep). The flow now plans each group's
   tree after placement and puts the multiplexer at its middle (*Albertite-
   TRG floorplan*, section Reset nets). Repair still buffers the trees' long
   nets and moves loads between them, and the routed ECO stage made 237 of
   their ``buf_1`` and ``buf_2`` cells ``buf_4`` under its rule for recovery
   paths under 1.0 ns, so the trees hold 10,814 um2, 1,395 less than in
   release 2.0; the planned trees alone, as built, would hold about 7,000
   um2.
#. Shift-mode hold on the settings copies. The routed ECO stage padded 72
   copies in release 2.0 and 7 in release 2.1. The chains' order was not
   changed; with the new clock tree the copies' shift-mode hold keeps 0.1
   ns at all but seven of them.

The gap between the SRAM columns
--------------------------------

``make report-area-gap`` lists 352 nets with wires in the gap (335 in
release 2.0), 324 in its north mouth and 323 in its south mouth. The AXI
slave's record read path holds 139 (most of them gates of the read
multiplexer into ``s_axi_rdata`` and the latched high word, whose inputs
are the capture registers of all four SRAMs, two rows on each side of the
block), the memory test 50, the ports 47, the record writers 43 and the
core synchronizer's trunk and multiplexers 13. The release 2.0 attempts
overflowed a mouth because these nets meet there with the reset groups'
trees, which left the synchronizers in the spine's middle for the north
strip. In release 2.1 the synchronizers, all three in the spine, feed
multiplexers at their groups, and no tree crosses the block except where
its group has loads on both sides. The demand of the read path and the
memory test stands: holding the memory test's registers in the north strip
beside the slave overflowed the strip by 111 tracks, and keeping a share of
TopMetal1 over the SRAMs free overflowed the south mouth.

The layouts
-----------

Each row is one run of the top's flow from the stage that changed (two to
seven minutes on eight threads). Runs 1 to 5 have release 2.0's RTL, the
rest release 2.1's.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Run
     - Change
     - Result
   * - 1
     - Synthesis at high effort, power recovery after the tree.
     - 65.4%, routed clean.
   * - 2
     - High effort alone.
     - 860 router markers, all on TopMetal1 and Metal5 over the SRAMs.
   * - 3
     - Run 2 with inverters in the tree.
     - Tree 12,777 um2 against 18,474, rebuffers +3,950 um2; 897 markers
       over the SRAMs.
   * - 4
     - Run 1 with planned reset trees (``buf_2`` leaves, ``buf_4`` above).
     - Routed clean. Repair had strung slew and fanout buffers into the
       trees.
   * - 5
     - Run 4 with inverters in the tree.
     - 65.2%, routed clean.
   * - 6
     - Trees with ``buf_1`` leaves and ``buf_8`` under the multiplexer, held
       against repair (cells and nets).
     - 745 markers over the SRAMs: a record writer's write data placed
       across its SRAM from its pins.
   * - 7
     - Run 6 with a tree for each side of the SRAM block.
     - 899 markers over the SRAMs.
   * - 8
     - Run 7 keeping 5% of TopMetal1 over the SRAMs free at global route.
     - Global route overflowed by 34 tracks at the gap's south mouth.
   * - 9
     - Run 5's trees.
     - 65.2%, routed clean; the routed ECO stage made 308 tree buffers
       ``buf_4``. The shift scene now holds both resets high, and the
       flow's report reads +0.02 ns where release 2.0's read -2.00 ns.
   * - 10
     - Tree cells and nets held against repair.
     - Routed with two antenna faults on held nets, which the router does
       not mend (ANT-9406).
   * - 11
     - Tree cells alone held.
     - Routed clean; the ECO stage stopped on resizing a held cell, and
       repair had put chains of slew buffers between the tree's levels.
   * - 12
     - Run 11 with ``buf_8`` and ``buf_16`` above the leaves.
     - 65.2%; the trigger's paths through its clear to the timebase ports
       -0.40 ns in the flow.
   * - 13
     - Multiplexers left beside their synchronizers.
     - Global route overflowed by 1 track.
   * - 14
     - Run 9 with tie cells shared by groups of eight.
     - 64.5%, routed clean; the timebase ports -0.32 ns through the
       trigger's clear, on a trunk of six repair buffers, two of them 12 um
       apart, from the second stage 1,000 um west.
   * - 15
     - Each multiplexer on its synchronizer's side, and a planned trunk at
       placement.
     - +0.05 ns at global route; 492 markers over the SRAMs.
   * - 16
     - Run 15 with the write data registers held at their SRAM's pins.
     - +13,000 um2 (hold buffers into the SRAMs) and 824 markers.
   * - 17
     - Run 15 keeping 5% or 10% of TopMetal1 over the SRAMs free.
     - Global route overflowed by 37 and 43 tracks.
   * - 18
     - Run 15 with the memory test's registers held in the north strip.
     - Global route overflowed by 111 tracks in the strip.
   * - 19
     - Run 14 with the trunk built again in the routed ECO stage.
     - The timebase ports +0.017 ns, but SRAM 2's enable -0.078 ns through
       a record writer's write request, twelve buffers down its tree.
   * - 20
     - Run 19 with the tree cells held from placement.
     - Global route overflowed by 1 track at the gap's south mouth.
   * - 21
     - Run 19 with every clear pin under 0.2 ns tapped from its
       multiplexer.
     - The trigger's clears, tapped, lost time on the taps' wires (-0.24
       ns).
   * - 22
     - Only clear pins five buffers or more down a tree tapped.
     - 64.4%; the clear arcs' worst +0.019 ns. Sign-off's timing failed the
       new synchronizer's input, -0.625 ns: half a period past the host's
       7.1 ns left no room once sign-off counts the forwarded clock's 2.4
       ns latency into the launch.
   * - 23
     - That bound one clk period past 7.1 ns (synthesis and layout again).
     - 64.5%, routed clean (``a5f980af`` with the trees' nets renamed);
       flow +0.21 ns setup and +0.07 ns hold, sign-off +0.413 and +0.048
       ns, the paths through clear arcs +0.180 ns at worst in the flow.

Runs 2, 3, 6, 7, 15 and 16 show what limits this floorplan: TopMetal1 over
the SRAMs carries some 250 nets at capacity, and a placement that puts a
record writer's write data or its qualifier's width on the far side of the
block leaves hundreds of spacing and short markers there, which the
router's mending rounds do not clear. The flow is deterministic, so a
layout that routes clean is rebuilt as it stands.

The final layout
----------------

Sign-off on the final layout (run signoff-11): SIGNOFF PASS on the tile and the
top. Setup +0.413 ns and hold +0.048 ns over every mode and corner, 40.11
mW on the workload, clock-pin slew 80 ps, static drop 0.169%, DRC, LVS,
antennas and routing clean, 26,333 cells at synthesis in sign-off's count
and 33,413 placed. With the density fill the top keeps +0.2905 ns of setup
and +0.0448 ns of hold, the tile +0.1769 and +0.0454 ns. Flat timing
passes in the three modes, skew 0.383 ns over 10,557 sinks and insertion
1.945 ns; the kit's stricter antenna deck finds no violation on the top or
the tile; the pins equal release 1.2's (292) and the 224 spare cells are
free and tied in their 16 groups.

The clear-arc check on sign-off's netlist and extraction with the tiles
flat: PASS, 10,547 clear pins timed, none behind another
register's clear arc, no endpoint in no class::

    slow setup (a) cleared by the same reset, or a clock gate of such registers alone: 20019 paths to 20019 endpoints
    slow setup (b) met as a one-cycle path: 1538 paths to 1498 endpoints, worst slack 0.116 ns
        from u_core_reset_sync/stage2_n through u_spine2/u_record_writer/read_done/RESET_B to u_axi_slave/high_word_q[9]/D
    slow setup (c) don't-care in the interface: 80 paths to 80 endpoints, worst slack -2.978 ns (to scan_out[5])
    slow setup in no class: no path
    fast hold (b) met as a one-cycle path: 1618 paths to 1576 endpoints, worst slack 0.651 ns
        from u_axi_reset_sync/stage2_n through u_register_file/wmax[39]/RESET_B to u_spine2/u_qualifier/wmax_q[7]/D
    fast hold in no class: no path

Class (a) holds 142 clock gates whose registers all clear on the same
reset; the worst are the record writers' write gates of channels 0 and 3
(-0.667 and -0.447 ns through the tiles' ``frac_end`` clear arcs). The
new synchronizer on ``clk`` (``u_settings_reset_sync``) starts no path
through a clear arc: its second stage reaches only the wait flag's logic,
as data on a path timed as any other, and the pin's path to its first
stage is bounded by a maximum delay in the constraints. Release 1.4's top fails the check on 51 endpoints (run
signoff-11).

.. image:: albertite_trg.png
   :width: 480
   :alt: Layout a5f980af of release 2.1

What was not done: the planned trees are not kept whole to the end of the
flow (runs 10, 11 and 20), the read path's and the memory test's demand on
the gap is where it was, and no floorplan change was tried.
