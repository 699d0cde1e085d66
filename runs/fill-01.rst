fill-01: density fill of both levels, and the density rules at sign-off
======================================================================

The routed layouts of runs trg_channel-05 and albertite_trg-10 were left as
they are, and a fill step was added after the GDS merge
(``flow/lib/metal_fill.py``, method in *Albertite-TRG floorplan*, section
Density fill). Sign-off's DRC now runs the kit's density deck as well
(``[decks] density = true``). The runs below were made with ``--only drc``
or ``--only drc,lvs`` in folders of their own.

Before any fill, the tile missed the kit's global minimum of 35% on Metal1
to Metal5 (8.6% to 28.4%). The top, unfilled, stood at 11.9% to 27.8% on
Metal1 to Metal5, 19.1% on TopMetal1 against its 25%, and 33.2% of Activ
against 35%.

Making the fill
---------------

A first version placed squares and bars of fixed sizes with KLayout's
``fill_region``. With the pattern's origin chosen per polygon it did not end
on the tile's Metal2 within five minutes, since the free area is a few huge
polygons with holes. With a fixed origin, cut into 40 um tiles, it reached
only 32.5% on the tile's Metal2: the via landings of the routed wires leave
gaps too narrow for 1 um pieces on a fixed grid. Cutting the free area
itself on a 4 um grid and opening it by the filler width reached 39 to 47%,
and that is the method kept.

The first densities printed for Metal1 were 39.7% where the kit's deck reads
28.4%. The router's wires carry their net as a property, and a region made
with ``insert`` keeps it, so overlapping shapes of different nets were
counted twice. Regions are now built without properties, and the script's
figures match the deck's to 0.01%.

DRC rounds on the tile
----------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Markers
     - Cause and fix
   * - 1
     - M2Fil.a1 390, M2Fil.b 166, M3Fil.a1 98, M3Fil.b 63, M4Fil.b 3,
       TM1.c 1, TM2.c 1
     - The opening leaves short necks, which come back closer than 0.42 um
       when the two sides grow again, and pieces that touch at a corner.
       Such places are now cut out and the pieces opened again, four rounds
       at most, and pieces still at fault are dropped.
   * - 2
     - metal2_filler_Offgrid 76, metal3_filler_Offgrid 38, TM1.c 1, TM2.c 1
     - The width and space checks' markers end off the 5 nm grid, and the
       cuts followed them. Each cut is now a box grown to the grid, and the
       script stops if any piece is off the grid.
   * - 3
     - TM1.c 1, TM2.c 1
     - The tile has no TopMetal1 or TopMetal2 by design. Listed as pending.

LVS of the filled tile passed (9 of 9 items).

The top
-------

With the tile's filled GDS merged in, the top's fill was made in one run (4
minutes). Its density check passed on every layer and window but TM2.c
(TopMetal2 at 0%, pending), and the kit's deck read Activ 37.71%, Metal1
50.23%, Metal2 42.29%, Metal3 41.83%, Metal4 45.66%, Metal5 43.29% and
TopMetal1 47.79%. The top's LVS in this partial run stopped on one item,
``inside/trg_channel``, since the tile's filled GDS had not yet had a whole
sign-off run of its own; the clean sign-off run that follows gives it one.

Timing with the fill
--------------------

``make fill-timing`` added the fill to the routed layouts as grounded wires
and timed both with the flow's extraction rules:

.. list-table::
   :header-rows: 1

   * - Level
     - Wire capacitance added
     - Setup, worst 10 endpoints (slow)
     - Hold, worst (fast)
   * - trg_channel
     - +14.4%
     - -141 to -145 ps
     - -2.7 ps
   * - albertite_trg
     - +7.6%
     - -15 to -60 ps
     - -0.5 ps

The tile's loss is on its reset recovery paths at the port budget, where the
port registers' mean clock arrival moves 121 ps later with the fill. Applied
to sign-off's slacks this leaves about +0.33 ns in the tile and +0.044 ns at
the top. The measurement leaves out the tiles' fill at the top, and shift
mode.
