albertite_trg-11: TopMetal2 supply straps, kit's Liberty in sign-off
=====================================================================

The locked limits now end the top's supply routing at TopMetal2. The power
grid stage (``2_pdn``) draws VDD and VSS straps on TopMetal2, 20 um wide at
a pitch of 88.2 um, east to west across the TopMetal1 straps, with TopVia2
arrays on each crossing of the same net, and makes them the block's pins
(*Albertite-TRG floorplan*, Power grid). The TopMetal1 straps stay as they
were and are no longer pins. Synthesis was not redone in effect (its netlist
equals that of run albertite_trg-10 byte for byte), and the pins stage gave
the same placement of pins; every stage from global placement on ran again.
Sign-off now times the cells with the kit's own Liberty.

Placement, tree and routing
---------------------------

Global placement came out different from that of albertite_trg-10 (the
placer reads the database, which now holds the straps and their vias), and
the stages close again to the same figures. The flow's own reports, slow
corner for setup and both corners for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - albertite_trg-10: setup, hold WNS
     - albertite_trg-11: setup, hold WNS
   * - 4_gplace
     - -1.49, -0.68 ns
     - -1.33, -0.68 ns
   * - 5_repair
     - +0.33, -0.69 ns
     - +0.31, -0.67 ns
   * - 6_cts
     - +0.23, +0.03 ns
     - +0.12, +0.03 ns
   * - 8_groute (overflow)
     - +0.05, +0.05 ns (0)
     - -0.05, +0.05 ns (0)
   * - 9_droute (router markers)
     - +0.05, +0.05 ns (0)
     - +0.05, +0.05 ns (0)
   * - 11_eco
     - +0.18, +0.05 ns
     - +0.16, +0.05 ns
   * - Design area with macros, 11_eco
     - 2,402,909 um2
     - 2,401,980 um2
   * - Wire length, 11_eco
     - 2,297,810 um
     - 2,303,651 um
   * - Clock ``clk``, latency spread at the slow corner (flow)
     - 1.69 ns
     - 1.72 ns

The detailed router left one TopMetal1 spacing marker in the ECO stage, on
a net that the ECO had routed again, and in a later round another on a
clock net; the stage now destroys and routes again the wires of the nets
that a marker names, up to three rounds, and both went in one round each.

What sign-off found on the first layout
---------------------------------------

Sign-off of that first layout (whole run on the top, with ``--record``, on
the tile's unchanged layout, which passed) passed drc with the density
deck (3 of 3 items, the TopMetal2 straps at 45.3%), lvs (11 of 11), ir,
levels and goals, and failed two checks::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _37073_/D 2.599 ns (at most 2.507), _37072_/Y 2.595 ns (at most 2.507)
    FAIL  clocks       11 of 13 items passed
            fail slew/func/typ_1p20V_25C: 233.57 ps (at most 150), u_axi_slave/high_word_q[20]$_DFFE_PN0P_/CLK; 6 of 4551 pins over

``_37072_`` is an ``sg13g2_a21oi_1`` of channel 0's tracker driving 0.2 pF
of wire. The clock pins are on a leaf of the AXI tree whose inverter stands
in the spine beside five register-file flops and which also took three
AXI-slave flops in the north strip, 300 um away across the SRAM block (0.22
pF of wire). The SRAM read paths of channel 2 had +0.041 ns, and ``make
fill-timing`` took 77 ps from them with the fill.

ECO rounds
----------

Each round ran the ECO stage again on the routed database and sign-off's
timing (``--only timing``, later with ``routing``) on the result:

#. A buffer halfway between the leaf driver and the slow pins: the halfway
   points lay over the SRAM block, where no row is, and legalizing moved
   the buffers 50 and 132 um; the pins still read 231 ps.
#. The slow pins grouped by place, a buffer at the centre of each far
   group, and the leaf driver one size up: clock slew met (with groups of
   60 um, two buffers and no upsizing, one pin beside the driver still
   read 151 ps), and resizing by slew as well as load cured the a21oi (now
   ``_2``). But the buffer clocked the three AXI-slave flops
   0.19 ns late, and a scan hold path into them from a neighbouring leaf
   kept +0.0115 ns in sign-off and failed ``make fill-timing`` (-0.0029 ns
   with fill). Setup stayed at +0.041 ns.
#. Each far group gets a copy of the leaf inverter at its centre, fed from
   the net that feeds the leaf inverter, so that its flops are clocked at
   the level of the leaves around them; and the repair on the routed
   database keeps a fill share of 0.02 (20% more wire capacitance on the
   paths near its target), for sign-off's 1.12 times the rules' capacitance
   and the fill's 7.8%. The first try named each new net like its inverter,
   and sign-off's extraction then gave the two nets no parasitics (routing
   passed); with their own names, sign-off's timing and routing passed:
   setup +0.091 ns, hold +0.036 ns, clock slew and electrical limits met,
   and ``make fill-timing`` passed (setup -77.5 ps to +0.091 ns, hold
   -8.2 ps to +0.036 ns at the flow's nominal RC).

The whole sign-off of this layout is run signoff-03.
