Albertite-TRG floorplan
=======================

The block is laid out as the data flows. Samples enter on the west edge and
run east along the spine, a band of top logic that lies right above the row
of four channel tiles. Every tile has all its pins on its north edge, so each
tile's spine section (deskew line, tracker, qualifier, record writer) sits
directly over the pins it drives and reads. The combine and the trigger
registers end the spine at the east edge, where the timebase pins are. North
of the spine the four record SRAMs stand in two rows back to back, with their
pins facing the spine (channels 1 and 2) and a north strip (channels 0 and
3). The north strip holds the AXI slave and the register file under the AXI
and scan pins. Side columns west and east of the SRAMs join the spine to the
north strip, and the clock comes down the gap between the two SRAM columns
from its pin in the middle of the north edge.

The scripts in ``flow/`` build both levels (``make tile-gds``,
``make top-gds``, and ``make views`` for the tile's hand-off views), and
``tclsh flow/plan.tcl`` recomputes the sizes below from the synthesized
areas. The tools that run each step are listed in *Team tools*.

Channel tile
------------

The tile's core is its cell area, with every flop counted as the scan flop
that replaces it, over the planned utilization of 58%. Its width is set by
the top (see `Derivation of the sizes`_) and its height follows from the
area, in whole rows of 3.78 um. The die leaves 4.80 um at the sides,
3.78 um at the bottom and 7.56 um at the north edge for the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 508.32 x 733.32 um
   * - Core
     - 498.72 x 721.98 um, 191 rows
   * - Signal pins
     - 181, all on the north edge, Metal2
   * - Supply pins
     - VDD and VSS, the Metal5 straps
   * - Signal routing
     - Metal2 to Metal5
   * - Scan chains
     - 4, from ``scan_in[n]`` to ``scan_out[n]``

The pins are spread evenly over the middle 90% of the north edge, west to
east in this order. The order of every pin, with its position and layer,
is written from the routed tile to ``trg_channel_pins.csv`` with its views
(see Routing).

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Faces
   * - Scan in
     - ``scan_in[0:3]``, ``scan_en``
     - north strip, through the spine
   * - Samples
     - ``smp_in[0:19]``, ``valid_in``
     - deskew line
   * - Coefficients
     - ``coef_load``, ``coef_in[0:95]``
     - coefficient bus along the spine
   * - Clock and reset
     - ``clk``, ``rst_n``
     - middle of the tile
   * - Settings and thresholds
     - ``release_shift[0:3]``, ``thr_high[0:11]``, ``thr_low[0:11]``
     - register file, tracker
   * - Results
     - ``env_y[0:11]``, ``burst``, ``ev_start``, ``ev_end``, ``ev_half``,
       ``frac_valid``, ``frac[0:5]``, ``frac_end``
     - tracker, qualifier, record writer
   * - Scan out
     - ``scan_out[0:3]``
     - north strip, through the spine

The power grid has Metal1 rails under the rows, Metal4 straps upright and
Metal5 straps across, both 2.2 um wide at a pitch of 50.4 um. The Metal5
straps are the tile's supply pins, where the top's TopMetal1 straps land.

Top
---

.. list-table::
   :header-rows: 1

   * - Region
     - Size, um
     - Contents
   * - Die
     - 2124.00 x 1413.72
     - core with a 15.12 um margin for the pins
   * - Tile row
     - 4 x 508.32 x 733.32, channels of 20.16
     - ``u_channel0`` (west) to ``u_channel3``, orientation N
   * - Spine
     - 2093.76 x 266.44
     - per channel: deskew, tracker, qualifier, record writer; the combine
       and trigger at the east end
   * - SRAM block
     - 1689.92 x 277.88
     - four SRAMs with 10.08 um halos, an 80.64 um clock gap between the
       columns
   * - Side columns
     - 2 x 201.92 x 277.88
     - logic between the spine and the north strip
   * - North strip
     - 2093.76 x 105.84
     - AXI slave, register file, ports of the upper SRAMs

No row lies within 10.08 um of an SRAM or in the channels between tiles, and
10.08 um above the tiles is free of rows as well, so that the top's wires can
reach the tiles' pins. The top's utilization is its own cell area over these
remaining rows.

The SRAMs keep all their pins on one long edge. The lower row, channels 1
(west) and 2 (east), stands in orientation N with its pins down into the
spine. The upper row, channels 0 and 3, is flipped (FS) with its pins up into
the north strip, so the two rows meet at their pinless edges.

The SRAMs block Metal1 to Metal4, so every wire between the spine and the
north strip (the register file's settings, the AXI data, the record read
data and the SRAM ports of channels 0 and 3, some 300 to 500 nets) takes the
gap between the SRAM columns, a side column, or TopMetal1 over the SRAMs.
The gap is therefore 80.64 um wide and kept free of logic by a soft
placement blockage that reaches two rows into the spine and the north strip
at its mouths. The north strip is 105.84 um tall, since at 86.94 um the
record read data of channels 0 and 1, which runs along it to the AXI slave,
overflowed it at the gap's north mouth (runs albertite_trg-07 and
albertite_trg-08). Global placement aims at a density of 0.70, which keeps
more of the deskew lines and trackers in the spine and fewer nets across the
SRAM block.

In release 2.1's layout 352 nets have wires in the gap below TopMetal1
(``make report-area-gap``; 335 in release 2.0). The AXI slave's record read
path holds 139 of them, most of them gates of the read multiplexer into
``s_axi_rdata`` and the latched high word, whose inputs are the capture
registers of all four SRAMs, two rows on each side of the block. The memory
test holds 50, the ports 47 (``s_axi_wdata``, ``clk``, ``scan_en``,
``scan_in``), the record writers 43 and the core synchronizer's trunk and
multiplexers 13. Layouts that held the memory test's registers in the north
strip beside the slave overflowed the strip by 111 tracks, and layouts that
kept a share of TopMetal1 over the SRAMs free for the router overflowed the
gap's south mouth by 34 to 43 tracks, so release 2.1 keeps release 2.0's
floorplan and gap (record albertite_trg-15). TopMetal1 over the SRAMs
carries some 250 nets, at capacity: layouts whose placement put a record
writer's write data on the far side of its SRAM left 300 to 900 router
markers there.

Pins are placed by interface. The samples ``smp_data[0:79]`` and
``smp_valid`` sit on the west edge at the spine's height, channel 0 lowest.
The timebase (``trig_arm`` and the ``trig_*`` outputs) sits on the east edge
at the same height. The north edge takes, west to east, the scan inputs, the
AXI write channels, ``rst_n``, ``clk``, ``s_axi_aclk`` and ``s_axi_aresetn``
in the middle, the AXI read channels and the scan outputs.

The grid has Metal1 rails and Metal4 and Metal5 straps (2.2 um, 50.4 um
pitch) over the top's rows. Metal5 straps at a pitch of 12.6 um cross each
SRAM and its Metal4 supply pins. TopMetal1 straps, 6 um wide at a pitch of
75.6 um, run north to south over the whole die and drop onto the tiles'
Metal5 pins and the top's Metal5 straps. Signals route on Metal2 to
TopMetal1.

Over them, the chip grid's TopMetal2 straps continue across the macro east
to west, and they are the block's supply pins. A VDD and a VSS strap, each
20 um wide, repeat every 88.2 um: 16 of each net, the first VSS strap
centred 23.31 um above the die's south edge and each VDD strap 44.1 um above
a VSS strap, so that the pattern stands centred on the die's 1413.72 um.
TopVia2 arrays join each TopMetal2 strap to every TopMetal1 strap of its net
(3 by 10 cuts on each full crossing). The choice follows the kit's rules:

* Density: TopMetal2 must cover 25% to 70% of the die (TM2.c, TM2.d). Two
  straps of 20 um in 88.2 um cover 45.3%, 20 points above the minimum and 25
  below the maximum, with no fill, so the layer holds nothing but the grid.
* Slits: metal wider than 30 um needs slits (Slt.c). At 20 um no strap
  needs one, and no plate of 35 by 35 um arises (Slt.i).
* Spacing: lines wider than 5 um keep 5 um from each other over a parallel
  run of more than 50 um (TM2.bR). The straps stand 24.1 um apart.
* Width: at least 2 um (TM2.a); 20 um carries the macro's 44.5 mA many
  times within the layer's limit of 16 mA per um.
* TopVia2: cuts 0.9 um square, 1.06 um apart (TV2.a, TV2.b), enclosed by
  0.5 um of TopMetal1 and TopMetal2 (TV2.c, TV2.d). The flow's via rule
  sets cuts 1.96 um centre to centre, which fits 3 cuts across a 6 um
  TopMetal1 strap and 10 along the 20 um TopMetal2 strap.

The TopMetal1 straps are not pins of the macro. The chip reaches the
macro's supply on TopMetal2 only, and the abstract closes TopMetal1 over the
whole outline with an obstruction, since the top's signal wires, straps and
fill use that layer everywhere. The grid generator still marks the
TopMetal1 straps' ends at the die's north and south edges (1.64 um each) as
supply pin shapes in the database; sign-off's IR analysis feeds the nets on
their highest pin layer, TopMetal2, and the abstract of the hand-off leaves
those ends out.

Memory test path
~~~~~~~~~~~~~~~~

The memory test controller reaches each SRAM through its functional port,
behind the multiplexer of its record wrapper, and reads through the record
writer's capture register, which now stands under the SRAM's data pins.
The SRAM's own BIST port stays tied off. The floorplan and the paths'
timing decide it:

* The SRAM's Liberty times ``A_DOUT`` from ``A_CLK`` alone. A read through
  the BIST port, clocked on ``A_BIST_CLK``, would have no timed read path,
  and the BIST clock would need a second tree leaf at every SRAM, balanced
  against the first across the SRAM block.
* The BIST pins lie on the same pin edge as the functional ones, so they
  save no wire, and the functional port's inputs had at least 1.6 ns of
  setup slack at the slow corner in release 1.2 (run signoff-07), room for
  one multiplexer. In this layout, with the multiplexer, the address keeps
  1.97 ns, the enables 1.19 ns and the write data 0.52 ns (run
  albertite_trg-13).
* The read path is the one that binds. Through the functional port the
  test reads the same capture registers and wires that host reads use, so
  it tests the pins, the wrapper and those registers as well, and adds no
  second 64-bit path from the pins.

The controller itself (215 cells) sits in the north strip, west of the
gap's north mouth. It sends each wrapper an address, enables and two data bits,
and each SRAM's comparator stands beside its capture register, so that only
a few wires per SRAM cross the gap.

Spare cells
~~~~~~~~~~~

After stitching, the flow adds 224 spare cells in 16 groups of 14 for a
later metal-only change, inputs tied, outputs open, marked ``dont_touch``
but for the flops, which the tree builder must be free to pass. Each group
stands at the free site nearest the centre of the logic it serves:

.. list-table::
   :header-rows: 1

   * - Groups
     - Near
   * - ``spine0`` to ``spine3``
     - each channel's deskew ring and tracker
   * - ``qualifier0`` to ``qualifier3``
     - each channel's qualifier
   * - ``writer0`` to ``writer3``
     - each channel's record writer
   * - ``registers``, ``slave``
     - the register file and the AXI slave
   * - ``trigger``
     - the combine and trigger at the spine's east end
   * - ``mbist``
     - the memory test controller

Each group holds two flops (``sg13g2_dfrbpq_1`` and the scan flop
``sg13g2_sdfrbpq_1``), two each of ``nand2_1``, ``nor2_1`` and ``inv_1``,
one each of ``mux2_1``, ``xor2_1``, ``a21o_1`` and ``a22oi_1`` (AND-OR),
and the tie-low and tie-high cells that hold their inputs: enough for a
small state machine or a gate-level fix. All 224
take 3,570.7 um2, 0.40% of the top's rows. The spare flops stay off the
chains and their clock pins are tied, and the floorplan check counts the
spares apart from the utilization. Their places are in
``reports/spares.txt``.

Spare cells in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 had taken nine spare cells into use for ``TRIGGERED`` and
``REVISION``. Release 2.0 builds that function from the RTL, so all 224
spare cells are free again, tied and off the chains, in the same 16 groups
of 14 (3,570.7 um2). The groups stand where the flow put them beside their
logic on the new layout (``reports/spares.txt``, layout ``e8cd9934``):

.. list-table::
   :header-rows: 1

   * - Group
     - Place (um)
     - Group
     - Place (um)
   * - ``spine0``
     - 380.3, 1303.3
     - ``writer0``
     - 900.2, 1294.7
   * - ``spine1``
     - 174.9, 908.5
     - ``writer1``
     - 922.8, 1011.1
   * - ``spine2``
     - 599.7, 981.8
     - ``writer2``
     - 1627.9, 1011.1
   * - ``spine3``
     - 777.5, 903.1
     - ``writer3``
     - 1560.7, 1294.7
   * - ``qualifier0``
     - 1340.3, 839.6
     - ``registers``
     - 1373.6, 865.2
   * - ``qualifier1``
     - 1393.6, 864.0
     - ``slave``
     - 1105.6, 1304.5
   * - ``qualifier2``
     - 1783.5, 951.9
     - ``trigger``
     - 1955.8, 952.3
   * - ``qualifier3``
     - 1674.8, 886.9
     - ``mbist``
     - 1003.7, 996.7

Reset nets
~~~~~~~~~~

Each synchronizer's second stage drives a bypass multiplexer for each
group of units (*Albertite-TRG specification*, section Clocks, resets and
modes): eleven for the core reset (west group, four spines, four tiles'
reset pins, trigger, memory test) and three for the AXI reset (slave,
register file, commit pipeline). Release 2.1 adds a third synchronizer,
which samples ``s_axi_aresetn`` on ``clk`` for the sample port's wait flag
and drives data, not clear pins. In release 2.0 the placer kept every
multiplexer beside its synchronizer, and repair grew each group's tree from
there: chains of up to 21 buffers in series, 1,082 cells and 12,209 um2 in
all, the spine groups' trees crossing the SRAM block from the middle.

From release 2.1 the flow plans the trees after global placement
(``flow/albertite_trg/reset_trees.tcl``). Synthesis's buffers behind each
multiplexer go, the group's clear pins and reset terms are split by
location into clusters of at most eight (the kit's fanout limit), each
cluster gets a ``buf_2`` at its middle, and the buffers are clustered the
same way with ``buf_4`` until eight or fewer remain. The multiplexer then
stands at the middle of what it drives. The routed ECO stage builds the core
synchronizer's trunk to its eleven multiplexers again as planned, a
``buf_16`` beside the second stage and one at the middle of each group of
eight, since repair had strung six buffers along the 1,000 um to the
trigger's multiplexer and the trigger's paths through its clear to the
timebase ports had missed. All three synchronizers lie in the spine in
layout ``a5f980af`` (core second stage at 1165, 998 um).

The planned trees do not stay as built. Repair still buffers their long
nets and moves loads between them, and the routed ECO stage makes every
``buf_1`` and ``buf_2`` on a recovery path under 1.0 ns a ``buf_4`` (237
in the final layout), so the trees hold 1,027 cells and 10,814 um2 routed,
against release 2.0's 12,209 um2. Holding the trees' cells against repair
(``dont_touch``) kept them whole, but each such layout missed at routing
(record albertite_trg-15).

Tie cells
~~~~~~~~~

Each SRAM ties 206 pins: the BIST port low, the byte mask and ``A_DLY``
high. Synthesis gives the top one tie cell of each kind, and the repair then
gave each tied pin a tie cell of its own, 824 cells (5,980 um2) in release
2.0. From release 2.1 the flow keeps one tie cell for each group of at most
eight of an SRAM's tied pins, split by location as the reset trees' loads
are, and holds those cells and nets against repair
(``flow/albertite_trg/tie_groups.tcl``): 108 tie cells, 784 um2.

Clock tree
----------

The core clock enters in the middle of the north edge and comes down the
gap to the root buffer in the spine. Each tile's clock pin is a sink whose
Liberty view gives the tile's own insertion delay, so the tree builder
places the top's registers and the SRAM clock pins at the arrival of the
tile registers. Timed flat with sign-off's extraction at the slow corner
(run albertite_trg-09), the tiles' clock pins are reached at about 0.76 to
0.84 ns and their registers 0.82 to 0.83 ns later, and all registers of
``clk`` and the SRAM clock pins lie at 1.57 to 1.94 ns. The tile's own tree
stays within its budget of 1.3 ns (0.71 to 0.94 ns in its own run,
trg_channel-05).

From release 2.1 the tree builder may use inverters as well as buffers
(``-buf_list`` names both families): 1,040 cells and 13,367 um2 in the final
layout against release 2.0's 1,082 and 15,027 um2.

The divider register of ``axi_clk`` is clocked from the clock pin's net,
ahead of the root buffer, through a buffer beside the pin that drives only
the divider: in release 1.1 the placer put the divider 265 um from the pin,
and the pin's net alone reached its clock pin with 173 ps of slew at the
typical corner, against sign-off's limit of 150 ps. The tree builder balances the AXI tree
on its own, and with the divider on a leaf of the core tree the AXI
registers came 0.4 ns after the core's. From the pin they land among the
core registers, at about 1.72 to 1.80 ns, so the flat skew over every
register and SRAM clock pin is about 0.38 ns. The divider itself then runs
1.4 ns ahead of the registers it clocks. Its output is the AXI clock, so it
belongs to that clock's path like the tree's buffers, and a skew figure
that counted it as a register would read 1.7 ns. In shift mode the divider
would be a port register through its D input, which is false there (see
the shift constraints).

The upper half of the tree has double-width wires. The nets into the tiles
do not, because the tiles' pins are 2.4 um apart and a wide clock wire
overflowed its gcell there.

Since release 1.1 the top has 109 clock gates (*Albertite-TRG
specification*, Clock gating and power). Each drives a subtree of its own,
which the tree builder balances against the free-running leaves. Some
gated groups lie on both sides of the SRAM block: a record writer's write
data and capture register sit partly at its SRAM's pins and partly at the
AXI slave in the north strip. A sink cluster therefore spans at most 200 um,
less than the 290 um from the spine to the north strip, so that no leaf
wire crosses the SRAMs. The tree builder made 976 buffers, against 778 in
release 1.0 (run albertite_trg-12). The register file stays ungated: with
its five gates next to the root of the AXI tree, the tree builder delayed
every AXI register by about 0.3 ns to match them, and the flat skew went
over 0.6 ns (run signoff-05).

Routing
-------

Signals route on Metal2 to Metal5 in the tile and on Metal2 to TopMetal1 at
the top. The global router's adjustments leave room for the detailed router
where pins are. The tile keeps 0.65 of Metal2, 0.5 of Metal3 and 0.15 of
the upper layers free. At the top, where these settings overflowed the gap
and its mouths by 805 tracks, Metal2 keeps half its tracks only over the
spine and the north strip, Metal2 and Metal3 keep 0.15 elsewhere, Metal4 and
Metal5 0.05, and TopMetal1, the one vertical layer over the SRAMs, nothing.
A stage stops if its final global route has any overflow, and detailed
routing starts only from such a route. The router keeps the first route's
congestion markers in the database and writes them into later reports, so
the top's global-route stage removes them before its route after repair,
and the count is that route's own.

Repair on the global routes reroutes only the nets that it touches. Antenna
violations are cured with ``sg13g2_antennanp`` diodes after global routing
and with jumpers by the detailed router. The tile's abstract states no gate
area, so the top also puts a diode beside each tile input and beside each
top gate that a tile output drives, about 980 in all. The rows are then
filled with ``sg13g2_fill_*`` cells alone, since decap cells break Metal1
spacing against routed wires.

Sign-off extracts its slow corner with 1.12 times the capacitance of the
rules that the flow reads, which took one SRAM read path and one buffer's
load over their limits in run albertite_trg-08. The top therefore has an
ECO stage on the routed database (11_eco). It repairs timing and limits on
extracted wires with a fill share of 0.02 (2% of the period in hand and 20%
more wire capacitance on the paths near it, for sign-off's 1.12 times the
rules' capacitance and the fill's 7.8%) and 15% of the load limits in
hand, gives the next drive strength to any driver still above 0.85 of its
load or slew limit, routes the touched nets again, routes once more the
nets of any marker the router leaves, and fills the rows anew. It also puts
a delay cell in front of each reset synchronizer's first stage: functional
mode leaves the reset pins' hold out, but shift mode times them into those
D inputs, and timed flat that hold missed by 16 ps at the fast corner
(run albertite_trg-10). And it gives a far group of register clock pins on
a leaf of the tree, whose slew at the slow corner tops 0.18 ns, a copy of
the leaf's driver at the group's centre, fed from the net above: in run
albertite_trg-11 a leaf inverter in the spine also clocked three AXI-slave
flops across the SRAM block, at 234 ps of slew at the typical corner
against sign-off's 150 ps. Two leaves got such a driver there; on the 1.1
layout none needed one.

Two steps came with the clock gates of release 1.1 (run albertite_trg-12).
In shift mode the AXI domain takes ``clk`` through the test clock mux,
ahead of the divider, so the register file is clocked about 0.2 ns earlier
than in functional mode, which is all the flow times; the settings copies
behind their gates read it directly and missed hold there by up to 31 ps.
The ECO stage therefore times shift mode at the fast corner beside
functional mode and puts a delay cell before each copy with under 0.1 ns of
hold there (19 of 416 on the first 1.1 layouts, none on the final one).
And the gates that take a synchronized reset as data (the commit
pipeline's first stage, a few gate enables) hang at the
ends of reset trees of 800 and 3,900 loads, which the routed repair deepens
to 28 buffers. After the repair, each such gate with under 1.0 ns of setup
slack in the flow's timing is fed by a buffer of its own from its
synchronizer, seven taps to a buf_16 root so that the synchronizer keeps
the fanout limit (18 loads on three roots in release 1.3; the flow reads
these paths up to 0.6 ns better than sign-off). The trees also end in
chains of buf_1 and buf_2 repair buffers, whose long wires pick up the
fill's capacitance (0.24 ns on channel 1's deskew entries): every such
buffer between a synchronizer and a clear pin with under 1.0 ns of
recovery slack becomes a buf_4 (133 in release 1.3).

The detailed router can leave a marker that routing its nets again does
not clear: over the SRAMs, TopMetal1 jogs between neighbouring tracks beside
the straps came back at the same places. The mending of the detailed-route
and ECO stages therefore closes each marker's box, widened by 1 um, on its
layer while it routes the nets again, and opens it afterwards.

In release 1.1's top the capture registers of the SRAMs of channels 1 and
2, whose pins face the spine, mostly stood in the north strip next to the
AXI slave that reads them, and their read data crossed the SRAM block
through two buffers (+0.012 ns, record albertite_trg_eco-01). Release 1.2
mended that by an ECO on the routed database. Release 1.3 fixes it in the
flow itself: after the first global placement each SRAM's 64 capture
registers are placed in two rows under its data pins, in bit order, and
held there while the chains are stitched and the rest is placed again, so
that the chains stay local (``reports/capture_registers.txt``). The worst
read path of the four channels then keeps +0.989 ns at sign-off's slow
corner (run albertite_trg-13).

The Metal2 cuts over the spine and the north strip end on the gcell grid,
which starts at the die's corner, one whole gcell away from the SRAM
halos. A gcell that a region only touches takes the region's cut, and with
the cut starting 3 um into the first gcell row above the SRAM block the
north mouth of the gap overflowed by one track once the memory test's
wires went down the gap.

In capture mode ``clk`` reaches the AXI slave's registers through the test
clock mux, about 0.17 ns after the core registers whose mean arrival the
port budgets reference. The routed ECO stage times capture mode at the fast
corner and gives each AXI slave register with a port in its fan-in and
under 0.1 ns of hold there a delay cell at D (21 in run albertite_trg-13),
as it does for the settings copies in shift mode.

The last routed stage (``11_update`` for the tile, ``14_area`` for the top,
section ECO on release 2.1's layouts) is copied to ``build/<level>/final.def``,
``final.odb`` and ``final.v``.
``flow/lib/gds.py`` streams the DEF in KLayout with every LEF named by its
path, so that the vias stay, and merges in the kit's cell GDS, the SRAM's
and, at the top, the tile's ``final.gds``.

The tile's abstract LEF and its Liberty for the slow, typical and fast
corners are written from the routed database with extracted wires, one
corner a session and from the SDC without its port drivers, together with
the pin order file ``trg_channel_pins.csv`` (order, port, direction, edge,
position, layer). The top reads these views. ``make handoff`` writes the
macro's own views for the chip team (see *Albertite-TRG integration notes*).

ECO on release 2.1's layouts
----------------------------

The tile and the top are ECOs on release 2.1's routed layouts. The top
laid out anew from synthesis did not route: with any change of its
netlist or of its tile's timing the placement moves, and the gap's north
mouth, where the read data of all four SRAMs meet the AXI slave, and
TopMetal1 over the SRAMs are at capacity (record albertite_trg-16). The
flow therefore rebuilds release 2.1 from its commit with that commit's own
scripts, checks that each level's ``final.def`` is the released one, and
runs one stage on each level (``11_update`` in the tile, ``12_update`` at
the top, ``flow/lib/update.tcl``). The tile's RTL is release 2.2's, so its
ECO gives release 2.2's tile (``48d1a1a9``).

The new netlist first takes release 2.1's scan flops and chain links
(``flow/lib/scan_like.py``): each register gets the scan flop of its name
in the routed netlist and the scan input of its place in its chain, found
by tracing back through buffers, delay cells and inverter pairs, and a new
register joins the shortest chain that holds registers of its unit (the AXI
slave's new register is the 601st of chain 23). The routed design then
takes on that netlist: only the inputs that compute something else change,
new cells are placed near their nets and repaired, and only the nets they
touch are routed again. A clock leaf that a new register takes over
Liberty's fanout limit of 8 gets a twin on its parent net, which takes the
east half of its loads, so that no register is clocked through a further
level. The rows are filled again after the detailed route.

At the top, the ECO adds 1,255 cells and removes 37, no register among
them beyond release 2.2's one: the threshold trackers' new logic, in four
clusters beside the trackers' own, and the cells that its repair changed.
Their paths bound the top: the floor and peak averages from the tiles' y,
and the bound between the trackers' threshold registers and the tiles'
threshold pins. Synthesis reads a budget of its own for the tiles'
threshold pins (``constraints/albertite_trg.synth.sdc``), so that the
bound's compare is not built as a ripple chain. The layout sets the paths
from the core reset through the trackers' clears into the tiles' threshold
pins false as class (a), since the tile's threshold register clears on the
same reset (*Albertite-TRG specification*, section Paths through clear
arcs; ``make check-clear-arcs`` classes them with the tiles flat). Stage
``13_eco`` (``flow/albertite_trg/timing_eco.tcl``) repairs the routed ECO's
remaining setup misses with the margins of release 2.1's routed ECO and
fills the rows again.

The ECO places the new logic on top of cells that release 2.1's flow sized
and buffered at placement and global route, where setup reads some 0.6 ns
worse than on the routed top's extraction, and leaves the top at 66.2% of
its rows. The last stage, ``14_area``
(``flow/albertite_trg/area_recovery.tcl``), takes back what the extracted
paths do not need: buffers whose paths keep 0.5 ns on both sides, each
removal a trial that the merged net's fanout, load, slews and slacks must
pass, and cells made smaller where their outputs keep 0.3 ns. It leaves
clock nets, ports, SRAM pins and every net that reaches into the SRAM
block alone, since the gap and TopMetal1 over the SRAMs are at capacity and
routes there lost up to 0.7 ns in trials. Only the nets whose pin shapes
moved are routed again, and the stage ends with 13_eco's routed repair and
margins and the fillers. It takes 850 buffers out and makes 1,554 cells
smaller, and the routed repair adds 762 um2 back: 576,166 um2 of cells in
887,209 um2 of rows, 64.9%, inside the window and under the ceiling of
65.0% kept for later ECOs, by 520 um2 (record albertite_trg-18).

The levels' stages from synthesis stay in the flow, as release 2.1 ran
them, and the pin script's stages of the top run on their own for the pin
check (``make check-pins-script``).

Density fill
------------

The kit's density rules ask for 35% to 60% of Metal1 to Metal5 over the
die and 25% to 75% in any window of 800 um, 25% to 70% of TopMetal1 and
TopMetal2, and 35% to 55% of Activ. They are judged where the shapes of a
die are: at the top, whose GDS holds the four tiles with their fill, the
top's own fill and the TopMetal2 straps. A tile is a partition of the
macro and never a die, so its sign-off runs the kit's DRC without the
density rules, and its shapes meet those rules in the top's GDS. A chip's
fill tool does not enter a hard macro, so both levels are filled in their
own GDS, after the merge, by
``flow/lib/metal_fill.py``. The fill lies on the kit's filler datatype in
the level's top cell and never in the database, so the router's checks and
the extraction do not see it (its effect on timing is measured by
``make fill-timing``, see the end of this section).

For each layer the free area is the die, less 1 um at its edge (3 um for
TopMetal1), less every drawn shape grown by the filler keep-out (0.45 um, or
3 um on TopMetal1). It is cut on a grid of 4 um with 0.45 um between the
cells (13 um and 3 um on TopMetal1), so that no piece is wider than the
kit's 5 um (10 um) and neighbours keep the filler space. Every part of a
piece narrower than the filler width (1 um, 5 um on TopMetal1) is taken
off. On Metal1 the grid follows the rows, so that a piece fits between two
rails over the filler cells. Metal4 and Metal5 carry few signal wires, and
their grid cells are 3.2 um and 2.8 um, which keeps them near the other
layers' 45%. The script checks its pieces against the filler width, space
and the 5 nm grid and stops if any is left.

The tile fills Metal1 to Metal5. The top fills Metal1 to Metal5 around the
tiles and Metal1 to Metal4 around the SRAMs, with 1 um of margin, and
Metal5 over the SRAMs, since the tiles own those layers and the SRAMs use
Metal1 to Metal4. TopMetal1 is filled over the whole die, tiles included.
The top's rows are full of cells, and its Activ stood at 33.2%, so Activ
pieces of up to 4.55 um are placed where no cell or macro stands (the
channels, the halos and the die's margin), 1.5 um clear of every cell
outline, which also clears the cells' wells. The densities before and after
fill, from ``build/<level>/reports/fill.txt`` (the tile's from run fill-01,
the top's from run albertite_trg-11, the first layout with the TopMetal2
straps; the 1.1 layout's are in *Albertite-TRG integration notes*, Fill
and density, within 0.2 points of these), are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile, before
     - Tile, after
     - Top, before
     - Top, after
   * - Metal1
     - 28.4%
     - 49.6%
     - 38.3%
     - 50.2%
   * - Metal2
     - 8.6%
     - 40.9%
     - 27.9%
     - 42.2%
   * - Metal3
     - 9.9%
     - 42.4%
     - 31.2%
     - 41.9%
   * - Metal4
     - 15.8%
     - 44.5%
     - 33.2%
     - 45.5%
   * - Metal5
     - 11.7%
     - 43.8%
     - 33.6%
     - 43.0%
   * - TopMetal1
     - 0
     - 0
     - 19.6%
     - 48.2%
   * - TopMetal2
     - 0
     - 0
     - 45.3% (straps)
     - 45.3%
   * - Activ
     - 35.6%
     - 35.6%
     - 33.2%
     - 37.4%

The top's figures include the tiles' own fill. TopMetal2 holds the supply
straps alone and gets no fill; the top's fill report gives their density.
The tile has neither TopMetal1 nor TopMetal2, which the top draws over it.

Sign-off extracts the database, so it times the layout without the fill.
``make fill-timing`` measures the difference on each level's sign-off run.
It adds the fill of the GDS to the routed DEF as wires of a grounded net of
their own, which bounds the capacitance that floating fill adds, with the
tiles' fill at the top moved to the tiles' places, and extracts the layout
with and without it as that run does: the rules, the process corner and the
via resistances come from the run's extraction script and each corner's
capacitance scale from its SPEF, so the unfilled sessions give sign-off's
slack on every endpoint (0.0 ps apart in every session of both levels).
Every endpoint is timed both ways, setup in functional mode at the slow
corner and hold in both modes at the fast corner. The figure of an endpoint
is sign-off's setup slack less the fill's delay there, and it must be at
least +0.030 ns on each. The fill adds 14.4% of wire capacitance in the tile
and 7.7% at the top. In a probe on release 1.1's top, the tiles' fill
added at most 13.6 ps at any endpoint, since only TopMetal1 crosses them.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup figure with fill
     - Hold with fill, func, shift
   * - Tile (``0061c8b1``)
     - +0.177 ns (``u_mac`` ``low_half[1][22]``, 187 ps of fill delay)
     - +0.045, +0.045 ns
   * - Top, release 1.1 (``61161bb6``)
     - -0.020 ns (``u_spine1`` ``read_data[53]``, 172.5 ps), 2 endpoints below the bar
     - +0.032, +0.032 ns
   * - Top, release 1.2 ECO (``ed559ffc``)
     - +0.263 ns (``u_sample_counter`` ``index_base[30]``, 317 ps)
     - +0.046, +0.053 ns

The fill delay is largest on long wires behind weak drivers: up to 445 ps
into a tile's sample input, which keeps 2 ns, and on the SRAM read paths
of release 1.1, where a buf_2 drove the wire across the SRAM block. After
the ECO the worst read path keeps +0.440 ns with fill. Activ fill and the
coupling between signals through floating fill are not counted, nor the
fill inside a tile on its own arcs at the top, since the top times the
tiles by their views; the tile's own measurement times those arcs in the
tile alone.

Scan
----

Synthesis maps every register to a flop with Q only. After the floorplan a
script replaces each one by its scan flop (``sg13g2_sdfrbpq_1`` or ``_2``)
under the same name, with ``scan_en`` on its scan enable. After a first
global placement the flops are sorted by clock domain and then west to east,
cut into as many stripes of equal length as there are chains, and each stripe
is stitched as a serpentine, down its west half and up its east half, so
that both ends of a chain lie near the north edge. A synchronizer's first
stage is always followed by its second stage, so no chain ends on it. The
tile has four chains; the top has eight on ``scan_in[23:16]`` and
``scan_out[23:16]``, and the tiles' chains stay in the tiles. Repair builds
the buffer tree of ``scan_en``.

The divider register of ``axi_clk`` is a scan flop but stays off the chains.
Its output is the source of the divided clock, and as a chain member the same
net would carry shift data, which repair and the tree builder then buffered
together with the clock. It holds its state during shift, when ``test_mode``
gives the AXI domain ``clk`` directly.

Derivation of the sizes
-----------------------

The top's core width is four tile widths and three channels, and the die is
1.5 times as wide as it is tall. Once the tile's width w is chosen, its
height follows from its area, and so does everything that the top's rows
lose: the tiles with their channels and the row-free strip above them, and
the SRAMs with their halos. The top's own cells must fill what is left at
53%. ``flow/plan.tcl`` finds the w that balances this by bisection and rounds
it to the site width of 0.48 um.

For example, the tile at NCOEF 8 (run trg_channel-03) has 208,066 um2 of
cells with its scan flops counted, which at 58% needs 358,735 um2 of core.
The top (run albertite_trg-05) has 478,791 um2, which at 53% needs
903,379 um2 of rows. The balance lies at w = 508.32 um: the tile is then
733.32 um tall, the top's core 2093.76 um wide and the die
2124.00 x 1413.72 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - First estimate
     - NCOEF 6 (runs trg_channel-01, albertite_trg-03)
     - NCOEF 8 (runs trg_channel-03, albertite_trg-05)
   * - Tile cells, scan flops counted
     - 232,000 um2
     - 166,602 um2
     - 208,066 um2
   * - Top cells, scan flops counted
     - 320,000 um2
     - 476,394 um2
     - 478,791 um2
   * - Tile die
     - 484 x 826 um
     - 480.48 x 623.70 um
     - 508.32 x 733.32 um
   * - Top die
     - 2,025 x 1,360 um
     - 2,012.64 x 1,338.12 um
     - 2,124.00 x 1,413.72 um
   * - Spine height
     - 170 um
     - 319.36 um
     - 285.34 um

The top came out about half again as large as first estimated, so the
spine is taller than in the first floorplan. A tile width left over from an
earlier set of areas shows at once in the top's utilization: 491.52 um at
NCOEF 6 left the top at 47.4%, and 480.48 um at NCOEF 8 at 82.0%. With
508.32 um the top's floorplan reached 54.0% in run albertite_trg-06
(478,793 um2 of cells over 887,209 um2 of rows). The script's estimate of the
rows is about 2% high, since the floorplan rounds the core down to whole
rows and cuts rows at the halos' edges. After placement, with repair and the
scan enable's tree, the tile stands at 59.4% and the top at 57.9%.

Release 1.3 keeps the locked outline and adds the memory test to the top.
Its cells then fill 58.3% of the same 887,209 um2 of rows at the floorplan
(517,224 um2), 60.4% after global placement and 65.3% routed, or 65.7% with
the spare cells (run albertite_trg-13). The settings keep 53% as the plan
of the outline, and the floorplan check centres its bounds for the top on
58%, the starting figure that the outline now gives. Routed, the top lies
0.7 points under the upper bound.

Checks
------

``make check-floorplan`` reads each level's placed DEF in OpenROAD and holds
it, and the flow's settings, to these targets: utilization (58% for the
tile, 58% for the top since release 1.3, 2 points under to 8 over, for
repair and scan buffers, with spare cells counted apart), the tied spare
flops off the chains, the routing layers (Metal5 and TopMetal1) of pins and supply
wires, the pin sides, the chain count, that every scan flop is in exactly one
chain and the chains are within 10% of each other, that no chain ends on a
synchronizer's first stage, the fanout of the ``scan_en`` tree, and at the
top the macro orientations, the tile row on the south edge, channels of 20
to 40 um, the rows kept out of halos and channels, and the die's aspect.
``make check-floorplan-bad`` feeds it the wrong settings in
``tests/cases/floorplan_bad/`` and passes only if the check fails. From
release 2.1 on, the top's routed cells may fill at most 65.0% of its rows,
which keeps one point of the window free for later ECOs
(``checks/floorplan_check.tcl``, ``ceilings(albertite_trg)``); ``make
check-floorplan-ceiling-bad`` lowers that ceiling to 60% on the top's
layout and passes only if the check fails on it.

The layout itself stops at global placement when an endpoint is
unconstrained, a constraint matches nothing, a macro is unfixed, off the
grid, outside the core or overlapping another, or a supply pin is open.
``make check-flow-bad`` breaks the placed tile in each of these ways
(``tests/cases/flow_bad/``) and passes only if every one is caught.
``make ci-flow`` runs the tile through global placement with these checks,
the floorplan check, and the proof of the placed netlist against the RTL.
