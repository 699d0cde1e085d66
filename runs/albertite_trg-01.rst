albertite_trg-01: first top layout through the tree
===================================================

This run took the top RTL as it stood before it was declared finished, with
the tile views of trg_channel-01, through the clock tree. It is kept because
it changed the flow and the constraints.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ns
     - TNS, ns
     - Hold WNS, ns
   * - 5_repair (ideal clocks)
     - +0.29
     - 0.00
     - -0.70
   * - 6_cts
     - -0.56
     - -0.79
     - -0.65

The setup miss was the bound on the core reset pin::

    rst_n -> u_core_reset_sync/stage1_n   max_delay 1.5 ns   slack -0.56

The first stage of the synchronizer was placed near its loads rather than
near the pin. The bound only has to keep the asynchronous input's wire
finite, so it became half a period (3.56 ns).

With the tree built and the constraints read again, hold failed by up to
1.8 ns. A chain had ended on the divider register of ``axi_clk``
(``scan_out[19]``), so the register's output net carried both the divided
clock and the shift data. Repair had put a buffer at the register's output
(``rebuffer7893``) that the tree builder then took into the AXI clock, and
the output port saw data launched at the clock's root::

    u_clock_div/divider_q -> rebuffer7893 -> scan_out[19]    hold -0.85

The divider register now stays off the chains (it holds its state in shift,
where ``test_mode`` gives the AXI domain ``clk``), and the floorplan check
counts it as kept off by the settings. The stage reports now read the
constraints again after the tree, since the reference register of the port
budgets moves with repair.

Run albertite_trg-02 repeated this on the same RTL.
