Integration notes
=================

These notes are for the chip team that places the Albertite-TRG macro. The
ports and registers are in *Albertite-TRG interface*; the function is in
*Albertite-TRG specification*.

Hand-off views
--------------

``make handoff`` builds the views of the macro from a clean checkout. It
first brings the layout of both levels up to date, then writes the views into
``build/handoff/`` from each level's final routed database, and ends with a
check of the folder:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout, with the cells, SRAMs and tiles merged in
     - ``albertite_trg.gds``
   * - Abstract: outline, signal pins on their edges and layers, supply pins
       on TopMetal1, obstructions up to TopMetal1
     - ``albertite_trg.lef``
   * - Timing model of the whole macro, per corner
     - ``albertite_trg_slow.lib``, ``albertite_trg_typ.lib``,
       ``albertite_trg_fast.lib``
   * - Netlists of the top and of the tile
     - ``albertite_trg.v``, ``trg_channel.v``
   * - Parasitics of the top and of the tile, per corner
     - ``albertite_trg_<corner>.spef``, ``trg_channel_<corner>.spef``
   * - Constraints, functional and scan shift mode
     - ``albertite_trg.func.sdc``, ``albertite_trg.shift.sdc``
   * - Tile pin order
     - ``trg_channel_pins.csv``

The corners pair each cell corner with the extraction that bounds the wires
the same way:

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Wires
   * - ``slow``
     - 1.08 V, 125 C
     - maximum RC
   * - ``typ``
     - 1.20 V, 25 C
     - nominal RC
   * - ``fast``
     - 1.32 V, -40 C (SRAMs at -55 C)
     - minimum RC

Nominal RC comes from the calibrated extraction rules of the kit, the ones
that the layout extracts with. The kit's minimum and maximum rule sets belong
to a nominal set of their own that reads far more capacitance, so we scale
the calibrated rules entry by entry by the kit's ratio of corner to nominal.
The ratios are 1.10 to 1.17 on capacitance and 1.17 on resistance for the
maximum, and 0.83 to 0.90 and 0.83 for the minimum.

Each timing model is written in a session of its own corner, from the routed
database with that corner's parasitics. The constraints that it is written
from leave out the port driving cells, so the model's arcs hold the macro
alone and the chip's own drivers add to them. The top's parasitics hold its
own nets, with the tiles and SRAMs as macros. For flat timing, read the
tile's file once for each of ``u_channel0`` to ``u_channel3``
(``read_spef -path``).

The constraint files are those of the project. They set the port budgets
against the mean clock arrival at the port registers through the sign-off
installation's ``at_mean_arrival``, which must be at hand where they are
read.

The pin order has one row a pin of the tile: its order, name, direction,
edge, center in um and layer, from west to east and, at equal x, from south
to north.

The check at the end of ``make handoff`` fails unless every file is there and
not empty, the abstract's pins and every timing model's ports equal the ports
of the top netlist in name and direction, the supply pins lie on TopMetal1
and no obstruction lies above it. ``make handoff-check-bad`` runs it on a copy
with a pin dropped and another turned in the abstract, a port renamed in the
fast model and an empty constraints file, where it must fail.

Clock latency at the ports
--------------------------

The core-clock ports (samples, timebase) are constrained against an outside
clock whose arrival equals the mean clock arrival at the block's own port
registers, at each corner. The timebase budget of 65% of the period outside
the block holds only if the chip's clock tree delivers ``clk`` to the
timebase's registers at that same arrival. The chip team must therefore
balance the timebase's clock to the latency below, which is the insertion
delay from the macro's ``clk`` pin to its port registers.

.. list-table:: Mean clock arrival at the port registers, from the clk pin
   :header-rows: 1

   * - Corner
     - ``clk`` port registers, ns
     - ``axi_clk`` port registers, ns
   * - slow (1.08 V, 125 C, maximum RC)
     - 1.594
     - 1.673
   * - typical (1.20 V, 25 C)
     - 1.007
     - 1.031
   * - fast (1.32 V, -40 C, minimum RC)
     - 0.674
     - 0.667

These figures come from the sign-off run of layout albertite_trg-10. For
example, at the slow corner the timebase's register that samples
``trig_strobe`` must see its ``clk`` edge 1.594 ns after the edge at the
macro's ``clk`` pin, within the chip's own skew budget. The timebase then
has 65% of the period (4.62 ns) for its wires and logic, and the macro's
``trig_*`` outputs have arrived 35% into the period. A chip tree that
delivers the timebase's clock earlier takes the difference from the
timebase's budget.

The AXI4-Lite ports are timed against the forwarded clock ``s_axi_aclk``, so
the host must clock its side of the bus from that pin. The register file runs
on the divided clock, whose cycle is 14.222 ns, and the host has 7.1 ns of
it on either side.

Power
-----

The macro's supply pins are its TopMetal1 straps. The chip's TopMetal2 grid
must cross them and drop vias onto every strap. TopMetal2 is not used inside
the macro.

Placement
---------

Samples enter on the west edge, the timebase interface is on the east edge,
and AXI4-Lite and scan are on the north edge. The macro is placed in
orientation N, so that these sides keep their meaning to the
front end and the timebase.
