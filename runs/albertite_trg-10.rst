albertite_trg-10: reset pins padded for shift mode, signed off
==============================================================

The flat timing of albertite_trg-09 missed hold by 16 ps in shift mode at
the fast corner, from ``rst_n`` into the first stage of the core reset
synchronizer, which sign-off had as its worst hold path at +0.022 ns.
Functional mode leaves the reset pins' hold out, so no repair of the flow
had padded it. The ECO stage now puts a ``sg13g2_dlygate4sd1_1`` in front of
the first stage of both reset synchronizers before it repairs the routed
design::

    eco: 2 delay cells before the reset synchronizers
    eco: 2 drivers near their load limit resized
    route: 0 router markers, 0 antenna violations, 0 wiring faults

The whole sign-off run (``build/signoff/albertite_trg``, with ``--record``)
ended::

    SIGNOFF PASS albertite_trg: 30 passed; not applicable: frozen, rebuilt,
    faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - albertite_trg-09
     - albertite_trg-10
   * - Sign-off setup WNS, slow corner
     - +0.104 ns
     - +0.104 ns
   * - Sign-off hold WNS, fast corner
     - +0.022 ns (``rst_n`` to the synchronizer)
     - +0.052 ns
   * - Flat hold WNS, shift mode, fast corner
     - -0.016 ns
     - +0.031 ns
   * - Flat setup and hold WNS, functional, slow and fast
     - +0.088 ns, +0.032 ns
     - +0.088 ns, +0.032 ns
   * - Top cell area
     - 539,113 um2
     - 539,142 um2
   * - Router violations, DRC markers, global route overflow
     - 0, 0, 0
     - 0, 0, 0

Flat timing over both levels with sign-off's extraction (``make
check-flat``) passes setup, hold, insertion and the tiles' own insertion
(0.817 to 0.832 ns) in both modes at both corners. Its skew passes at the
fast corner (0.369 ns) and in shift mode (0.375 and 0.180 ns) but fails in
functional mode at the slow corner, 1.028 ns, because the script adds the
source latency of ``axi_clk`` to the AXI registers' arrivals a second time
(see albertite_trg-09); by the arrivals themselves that skew is about
0.38 ns.

A stricter copy of the kit's antenna deck, which does not let a driver on a
higher metal stand in for a diode, was run in KLayout on the top's GDS of
albertite_trg-09, with the tiles' layout inside, and found no marker. The
two delay cells of this run were not in that GDS.
