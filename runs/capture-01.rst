capture-01: timing and simulation of the scan capture mode
==========================================================

Capture mode (``test_mode`` high, ``scan_en`` low) is the top's third
sign-off mode since release 1.3 (``constraints/albertite_trg.capture.sdc``):
``clk`` at the shift's 40 ns, the AXI domain on ``clk`` through the test
clock multiplexer, both resets held high by case analysis, since with the
synchronizers bypassed a low reset would clear its domain at once, and half
the period outside the macro on every port. The tile has no ``test_mode``
and keeps its two modes. The figures are of layout albertite_trg-13
(``final.def`` ``81bae00d``) in the clean run signoff-08.

Timing
------

Sign-off's slack check, capture mode (register paths; the output paths keep
more):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow (1.08 V, 125 C)
     - +16.927 ns
     - +0.254 ns
   * - typical (1.20 V, 25 C)
     - +18.085 ns
     - +0.132 ns
   * - fast (1.32 V, -40 C)
     - +18.744 ns
     - +0.044 ns

The first layout read hold at +0.004 ns at the fast corner, on AXI slave
registers fed from the ``s_axi`` ports: in capture mode ``clk`` reaches the
AXI domain through the test clock multiplexer 0.17 ns after the core
registers whose mean arrival the port budgets reference. The routed ECO
stage now pads those registers with delay cells (21), as record
albertite_trg-13 describes. The worst capture hold path is now a scan data
input (``SCD``) of channel 1's record writer, from channel 0's tracker.

``make fill-timing`` times hold at the fast corner in capture mode too:
+0.044 ns without the fill and +0.037 ns with it (bar +0.030 ns). ``make
check-flat`` times capture mode at the slow and fast corners over both
levels with the tiles' own netlists and parasitics: setup +16.921 ns at
the slow corner, hold +0.028 ns at the fast one, clock skew 0.385 ns and
insertion 2.158 ns at the slow corner (limits 0.6 and 4.6 ns).

Simulation
----------

``make check-capture`` traces the 24 chains of the final netlists of both
levels (10,549 scan flops; the divider of ``axi_clk`` and the 16 spare scan
flops stay off), loads them with a random state, gives one capture pulse,
unloads and compares every scan flop with the functional netlists from the
same state:

.. code-block:: text

   final netlists, seed 1: CAPTURE PASS: 10549 flops compared with the functional netlist, 2312 changed at the capture edge
   final netlists, seed 2: CAPTURE PASS: 10549 flops compared with the functional netlist, 1097 changed at the capture edge
   final netlists, seed 3: CAPTURE PASS: 10549 flops compared with the functional netlist, 2902 changed at the capture edge
   placed netlists, seed 1: CAPTURE PASS: 10549 flops compared with the functional netlist, 2312 changed at the capture edge

One flipped expected bit and a wrong chain length in the flow's report
fail it (``make check-capture-bad``). The capture runs at zero delay, so
it shows the function of the capture, not its timing, which the slack
check above covers.

Not done: at-speed capture at the functional period, and test patterns
with their fault coverage.
