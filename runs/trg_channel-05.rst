trg_channel-05: routed tile with buffered ports, signed off
===========================================================

Same RTL and flow as trg_channel-04, with ``buffer_ports`` at the start of
the repair stage. It put a ``sg13g2_buf_1`` on each of the 151 inputs and 28
outputs, and the tile was routed again from there. The sign-off run
(``build/signoff/trg_channel``, with ``--record``) ended::

    SIGNOFF PASS trg_channel: 27 passed; not applicable: frozen, macros,
    rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - trg_channel-04
     - trg_channel-05
   * - Sign-off
     - FAIL (electrical, record)
     - PASS
   * - Setup WNS, slow corner
     - +0.452 ns
     - +0.472 ns
   * - Hold WNS, fast corner
     - +0.087 ns
     - +0.092 ns
   * - Ports without a buffer
     - 27
     - 0
   * - Cell area
     - 219,031 um2
     - 218,434 um2
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0
   * - Clock latency (sign-off, slow), skew
     - not recorded
     - 0.865 ns, 67 ps
   * - Static IR drop
     - not recorded
     - 0.03%

The tree reaches the tile's registers at 0.71 to 0.94 ns at the slow corner
with extracted wires and derates (stage report of 10_fill), within the
tile's budget of 1.3 ns. The slow Liberty view carries it as the clock tree
path of the ``clk`` pin, 0.60 to 1.02 ns early and 0.73 to 1.19 ns late
over its table of input slews, which is the insertion that the top's tree
allows for behind each tile.

The views and the pin order for the hand-off (``trg_channel_pins.csv``, 181
pins on the north edge on Metal2, west to east) are written from this
database. The mutant draw left seven survivors in the tile's modules; they
are the testbench's to answer and do not fail the check.
