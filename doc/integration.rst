Integration notes
=================

These notes are for the chip team that places the Albertite-TRG macro. The
ports and registers are in *Albertite-TRG interface*; the function is in
*Albertite-TRG specification*.

Hand-off views
--------------

``make handoff`` builds the views of the macro from a clean checkout:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``build/handoff/albertite_trg.gds``
   * - Abstract
     - ``build/handoff/albertite_trg.lef``
   * - Timing, per corner
     - ``build/handoff/albertite_trg_<corner>.lib``
   * - Netlists
     - ``build/handoff/albertite_trg.v``, ``build/handoff/trg_channel.v``
   * - Parasitics
     - ``build/handoff/albertite_trg_<corner>.spef``
   * - Constraints
     - ``constraints/`` (by mode)
   * - Tile pin order
     - ``build/handoff/trg_channel_pins.csv``

Clock latency at the ports
--------------------------

The core-clock ports (samples, timebase) are constrained against an outside
clock whose arrival equals the mean clock arrival at the block's own port
registers, at each corner. The timebase budget of 65% of the period outside
the block holds only if the chip's clock tree delivers ``clk`` to the
timebase's registers at that same arrival. The chip team must therefore
balance the timebase's clock to the latency below, which is the insertion
delay from the macro's ``clk`` pin to its port registers.

The AXI4-Lite ports are timed against the forwarded clock ``s_axi_aclk``, so
the host must clock its side of the bus from that pin.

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
