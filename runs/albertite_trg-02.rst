albertite_trg-02: top after the reset bound and the divider change
==================================================================

Same RTL and tile views as albertite_trg-01, with the reset bound at half a
period and the divider register kept off the chains.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ns
     - TNS, ns
     - Hold WNS, ns
   * - 6_cts, albertite_trg-01
     - -0.56
     - -0.79
     - -0.65
   * - 6_cts, albertite_trg-02
     - +0.10
     - 0.00
     - +0.02

The tree reached the top's registers and the SRAMs' clock pins at about
1.5 to 1.7 ns and the tiles' clock pins at 0.7 to 0.8 ns, which with the
tiles' own 0.9 ns puts the tile registers at the top's arrival, as the plan
asks. The tree builder's own skew figure (1.16 ns) counts the tiles' pins
without their insertion and says nothing about the flat skew.

The cell areas of this run were not recorded.
