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

The scripts in ``flow/`` build both levels (``make tile``, ``make top``),
and ``tclsh flow/plan.tcl`` recomputes the sizes below from the synthesized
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
east in this order. The placed order of every pin, with its position, is
written to ``build/trg_channel/reports/pins.csv`` for the chip team.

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
     - 2093.76 x 285.34
     - per channel: deskew, tracker, qualifier, record writer; the combine
       and trigger at the east end
   * - SRAM block
     - 1629.44 x 277.88
     - four SRAMs with 10.08 um halos, a 20.16 um clock gap between the
       columns
   * - Side columns
     - 2 x 232.16 x 277.88
     - logic between the spine and the north strip
   * - North strip
     - 2093.76 x 86.94
     - AXI slave, register file, ports of the upper SRAMs

No row lies within 10.08 um of an SRAM or in the channels between tiles, and
10.08 um above the tiles is free of rows as well, so that the top's wires can
reach the tiles' pins. The top's utilization is its own cell area over these
remaining rows.

The SRAMs keep all their pins on one long edge. The lower row, channels 1
(west) and 2 (east), stands in orientation N with its pins down into the
spine. The upper row, channels 0 and 3, is flipped (FS) with its pins up into
the north strip, so the two rows meet at their pinless edges.

Pins are placed by interface. The samples ``smp_data[0:79]`` and
``smp_valid`` sit on the west edge at the spine's height, channel 0 lowest.
The timebase (``trig_arm`` and the ``trig_*`` outputs) sits on the east edge
at the same height. The north edge takes, west to east, the scan inputs, the
AXI write channels, ``rst_n``, ``clk``, ``s_axi_aclk`` and ``s_axi_aresetn``
in the middle, the AXI read channels and the scan outputs.

The grid has Metal1 rails and Metal4 and Metal5 straps (2.2 um, 50.4 um
pitch) over the top's rows. Metal5 straps at a pitch of 12.6 um cross each
SRAM and its Metal4 supply pins. TopMetal1 straps, 6 um wide at a pitch of
75.6 um, cover the whole die, drop onto the tiles' Metal5 pins and the top's
Metal5 straps, and are the block's supply pins. TopMetal2 is left to the
chip grid, and signals route on Metal2 to TopMetal1.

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

Checks
------

``make check-floorplan`` reads each level's placed DEF in OpenROAD and holds
it, and the flow's settings, to these targets: utilization (58% for the
tile, 53% for the top, 2 points under to 8 over, for repair and scan
buffers), the routing layers (Metal5 and TopMetal1) of pins and supply
wires, the pin sides, the chain count, that every scan flop is in exactly one
chain and the chains are within 10% of each other, that no chain ends on a
synchronizer's first stage, the fanout of the ``scan_en`` tree, and at the
top the macro orientations, the tile row on the south edge, channels of 20
to 40 um, the rows kept out of halos and channels, and the die's aspect.
``make check-floorplan-bad`` feeds it the wrong settings in
``tests/cases/floorplan_bad/`` and passes only if the check fails.

The layout itself stops at global placement when an endpoint is
unconstrained, a constraint matches nothing, a macro is unfixed, off the
grid, outside the core or overlapping another, or a supply pin is open.
``make check-flow-bad`` breaks the placed tile in each of these ways
(``tests/cases/flow_bad/``) and passes only if every one is caught.
``make ci-flow`` runs the tile through global placement with these checks,
the floorplan check, and the proof of the placed netlist against the RTL.
