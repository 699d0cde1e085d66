albertite_trg-09: ECO on the routed top, signed off
===================================================

Fixes for the misses of albertite_trg-08, on its routed database and in the
shift-mode constraints, then a second whole sign-off run
(``build/signoff/albertite_trg``, with ``--record``)::

    SIGNOFF PASS albertite_trg: 30 passed; not applicable: frozen, rebuilt,
    faults, record

Changes
-------

- A new stage, 11_eco (``flow/albertite_trg/route_eco.tcl``), takes the
  routed and filled database. It removes the fillers, repairs timing and
  limits on extracted wires with 0.1 ns of setup and 15% of the load limits
  in hand (the 12% more capacitance that sign-off's slow corner reads), and
  gives the next drive strength to each driver still above 0.85 of its load
  limit. Repair sized two cells and took the setup slack from +0.05 to
  +0.18 ns in the flow's own timing. The load check then resized two
  buffers, ``max_cap10874`` among them (``sg13g2_buf_1`` to ``_2``, 274 fF
  against a limit of 600). The touched nets were routed again and the rows
  filled anew::

      eco: 2 drivers near their load limit resized
      route: 0 router markers, 0 antenna violations, 0 wiring faults

- In shift mode the path from ``rst_n`` to the divider register's D input is
  false: ``scan_en`` holds the register's scan enable at 1, so its next state
  is its scan input, and ``test_mode`` gives the AXI domain ``clk``. The
  exception stands in ``constraints/albertite_trg.shift.sdc`` with that
  reason. The divider stays on the clock pin's net, which keeps the AXI
  registers among the core's.

- The configuration now lists the two AXI byte-offset address bits as unread
  inputs, with the reason that the register file is word aligned; this
  answered the structure check and was not a layout change.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - albertite_trg-08
     - albertite_trg-09
   * - Verdict
     - FAIL (structure, slack, clocks, electrical)
     - PASS
   * - Setup WNS, slow corner
     - -0.008 ns
     - +0.104 ns, ``u_record_ram2/u_sram/A_DOUT[28]`` to its capture register
   * - Hold WNS, fast corner
     - +0.022 ns
     - +0.022 ns
   * - Worst load against its limit
     - 305.8 of 300 fF (``max_cap10874/X``)
     - 55.5 of 64 fF (an SRAM data pin)
   * - Port skew, shift mode
     - 1.456 ns (divider register)
     - 0.235 ns
   * - Top cell area
     - 539,100 um2
     - 539,113 um2
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - Static IR drop
     - not recorded
     - 0.07%
   * - Power (workload)
     - 52.1 mW
     - 52.1 mW

The levels check found the tile's own run (trg_channel-05) passed on the
same GDS and RTL. All 77,764 cells of both levels count in it.

Flat timing
-----------

The project's flat timing script read this run's netlists and extraction
(``make check-flat-func-slow``): setup WNS +0.088 ns, hold WNS +0.121 ns, the
tiles 0.817 to 0.832 ns behind their clock pins, the core's registers, the
SRAM clock pins and the tiles' registers at 1.569 to 1.944 ns. It reports a
skew of 1.028 ns, which fails, because it places the AXI registers at 2.521
to 2.596 ns; it adds the source latency of ``axi_clk`` (about 0.8 ns) to
arrivals that already hold it. Without that the AXI registers lie at about
1.72 to 1.80 ns, and the flat skew over all 10,302 clock sinks is about
0.38 ns, against 0.6 ns. The insertion delay is then 1.94 ns, against
4.6 ns.

At the fast corner the flat functional timing passed (setup +1.774 ns, hold
+0.032 ns, skew 0.369 ns), and so did shift mode at the slow corner. Shift
mode at the fast corner missed hold by 16 ps::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_core_reset_sync/stage1_n$_DFF_P_
       0.61   input external delay (the ports' mean clock arrival)
       0.67   u_core_reset_sync/stage1_n$_DFF_P_/D
       0.78   clock at the first stage, with uncertainty
      -0.02   slack (VIOLATED)

Sign-off, which times the top with the tiles' Liberty, has the same path as
its worst hold, at +0.022 ns; the flat mean arrival counts the tiles'
registers too and is earlier. Functional mode leaves the reset pins' hold
out, so the flow never padded this path. It is mended in albertite_trg-10.

Not checked
-----------

The power and IR figures rest on sign-off's workload with the tiles at
their own run's power. Density fill was not run, and the decks did not
check density.
