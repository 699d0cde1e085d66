albertite_trg-08: routed top and its first sign-off run
=======================================================

The top with the floorplan and routing settings of albertite_trg-07 and the
tile views of trg_channel-05, through global route, detailed route and fill
(``make top-gds``), then a whole sign-off run
(``build/signoff/albertite_trg``, with ``--record``).

The layout was clean::

    route: 982 antenna diodes at the edges of trg_channel
    route: global route overflow 0 tracks on 0 gcell edges
    route: 0 router markers, 0 antenna violations, 0 wiring faults

The detailed router cured antenna violations with 101 jumpers and no diode
of its own, and 36,313 filler cells filled the rows.

Clock tree
----------

In the first routed run the divider register of ``axi_clk`` hung on a leaf
of the core tree at 0.62 ns, and the AXI registers came at 1.83 to 2.18 ns,
against 1.56 to 1.83 ns for the core's registers and SRAM clock pins and
about 1.5 to 1.8 ns for the tiles' registers (slow corner, extracted). The
tree builder balances the AXI tree on its own, so the flat skew over both
clocks would have passed 0.6 ns. The tree stage now clocks the divider from
the clock pin's net, ahead of the root buffer; the AXI registers then land
at 1.73 to 1.79 ns, among the core's.

Sign-off
--------

The run failed on four checks; DRC, LVS, routing, antennas, the grid, IR
drop, equivalence, the bench and the levels check passed::

    FAIL  structure    fail unread_input: 4 unread inputs not listed under
          [[allow]]: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0],
          s_axi_awaddr[1]
    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over;
          worst max_cap10874/X 305.8 fF (at most 300)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.008368 ns,
          u_record_ram2/u_sram/A_DOUT[26] to
          u_spine2/u_record_writer/read_data[26]$_DFFE_PN0P_/D
    FAIL  clocks       fail port_skew/shift/slow_1p08V_125C/clk: 1.4562 ns
          (at most 1.2), u_clock_div/divider_q$_SDFF_PP0_/CLK at 0.1426,
          mean 1.599

Causes:

- The register file takes word addresses, so the two byte-offset bits of
  both AXI address channels are never read. This is the RTL's and the
  configuration's to settle, with an allowance and its reason; the layout
  cannot change it.
- Sign-off's slow corner reads the rules' capacitance times 1.12, and the
  flow's extraction reads it as given. A ``sg13g2_buf_1`` in the north strip
  drives one load in the spine over the SRAMs on TopMetal1, 274 fF by the
  flow and 306 fF by sign-off against 300. The same factor takes the SRAM's
  read path from +0.05 ns in the flow's report to -0.008 ns.
- In shift mode ``rst_n`` reaches the divider's D input through the bypassed
  reset synchronizer, which makes the divider a port register, now 1.46 ns
  ahead of the port registers' mean. Its D input is never captured in shift,
  since ``scan_en`` holds its scan enable at 1.

The second and third called for an ECO on this database and the fourth for
a constraint in shift mode; the first was answered in the configuration
(albertite_trg-09).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - Setup WNS, slow corner
     - -0.008 ns (1 endpoint)
   * - Hold WNS, fast corner
     - +0.022 ns
   * - Global route overflow, router violations, DRC markers
     - 0, 0, 0
   * - Top cell area
     - 539,100 um2
   * - Wire length
     - 2.30 m
   * - Power (workload)
     - 52.1 mW, the tiles at 6.585 mW each from their own run

Flat timing
-----------

The project's flat timing script (``make check-flat-func-slow``) was run on
this sign-off run's netlists and extraction: insertion 2.596 ns, tiles
0.817 to 0.832 ns behind their clock pins, setup WNS -0.025 ns and hold WNS
+0.121 ns, and a skew of 1.028 ns that fails. Its AXI registers read 2.52 to
2.60 ns, where this layout's own timing, and the arrival report of the same
timer at those pins, have 1.56 to 1.79 ns. The script adds the source
latency of ``axi_clk`` (0.77 ns at the slow corner) to arrivals that already
hold it, so the skew figure is about 0.8 ns too high; its core and tile
figures (1.57 to 1.94 ns) agree with the layout.
