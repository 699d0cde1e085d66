albertite_trg-07: global route of the top
=========================================

The trial global route of albertite_trg-06 overflowed by 805 tracks. This
record keeps the runs that took the top to a global route without overflow.
All were made with the NCOEF 8 RTL and the tile views of trg_channel-05 and
judged at global route (8_groute); each changed one thing in the floorplan,
the placement or the router's settings, on what the congestion report and
the layout showed in the run before.

Cause
-----

The congestion report of albertite_trg-06 put 300 of the 805 tracks on
vertical edges in the 20.16 um gap between the SRAM columns and most of the
rest on horizontal edges of the spine and the north strip next to the gap's
mouths::

    region        direction    gcell edges   tracks
    gap           vertical     164           300
    north strip   horizontal   168           174
    spine         horizontal   196           205

The nets there are the ones between the spine and the north strip: the
register file's settings, the AXI slave's data, the record read data of all
four channels going up to the AXI slave, and the SRAM ports of channels 0
and 3. 435 nets had pins on both sides of the SRAM block. The SRAMs block
Metal1 to Metal4, so these wires can only use the gap, the side columns, or
TopMetal1 over the SRAMs, and the placer had put 140 cells into the gap.
The tile's adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) left the
gap about 100 tracks wide.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run before
     - Overflow, tracks (first route / after repair)
   * - albertite_trg-06
     - tile's adjustments, gap 20.16 um
     - 805
   * - a
     - gap 60.48 um under a soft placement blockage
     - 62
   * - b
     - smaller cut on Metal2 and Metal3 over the gap and the north margin
       (region adjustments)
     - 644; a region's cut comes on top of the layer's, so this cut more
   * - c
     - gap 80.64 um, north strip 105.84 um (was 86.94)
     - 399, fresh placement; the gap filled again
   * - d
     - clock nets into the tiles without the wide rule
     - 320; the wide clock wires had overflowed the gcells at the tiles'
       ``clk`` pins
   * - e
     - Metal2 and Metal3 at 0.15 over the die, cut to 0.5 and 0.4 over the
       spine, the north strip and the side columns only
     - 136
   * - f
     - nets across the SRAM block held to Metal4 and above
     - 49 / 54
   * - g
     - north strip back to 86.94 um
     - 226, at the gap's north mouth; taken back
   * - h
     - side columns without the cut
     - 37 / 48
   * - i
     - placement density 0.70 (was 0.62)
     - 56; 296 nets across the SRAM block (was 334)
   * - j
     - no cut on TopMetal1
     - 24 / 30
   * - k
     - repair routed incrementally, so it keeps the first route
     - 19 / 19
   * - l
     - rows along the SRAM block without the cut
     - 42 / 22
   * - m
     - no layer limit on the nets across the SRAM block
     - 29 / 15
   * - n
     - Metal4 and Metal5 at 0.05
     - 29 / 11
   * - o
     - no cut on Metal3 over the spine and the north strip
     - 1 / 1
   * - albertite_trg-08
     - the gap's blockage reaches two rows into each mouth
     - 0 / 0

A run that tried to leave the gap's mouths out of the spine's cut split the
regions in the middle of gcells, which were then cut twice (165 and 320
tracks); it was taken back. Routability-driven placement gave the same
placement as before and was dropped. Any change of placement moved the
result by some 20 tracks either way, so the table shows a trend rather than
the worth of each step alone.

What stayed
-----------

The gap between the SRAM columns is 80.64 um, under a soft placement
blockage that reaches two rows into the spine and the north strip, and the
north strip is 105.84 um tall. Placement aims at a density of 0.70, which
keeps more of the spine's logic in the spine. Global routing cuts Metal2 to
half its tracks over the spine and the north strip, away from the rows along
the SRAMs, and Metal3 to 0.15, Metal4 and Metal5 to 0.05 and TopMetal1 not at
all. The upper half of the clock tree alone gets the wide rule. Repair on the
global routes reroutes only the nets it touches.

The detailed router took these routes without a marker (albertite_trg-08),
so the smaller reserve on Metal2 and Metal3 was enough for the pins.
