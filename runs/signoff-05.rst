signoff-05: first clean make signoff of release 1.1, flat skew over the limit
============================================================================

``make signoff`` ran from a fresh clone of commit ``1b3738e`` with an empty
build folder. Both levels reached the same layouts as run albertite_trg-12
(``final.def`` ``0061c8b1`` for the tile, ``25518271`` for the top) and
signed off::

    SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS albertite_trg: 31 passed; not applicable: frozen, rebuilt, faults

Of the project's checks after them, the flat timing check failed at the
slow corner in functional mode, and every other check and bad input passed::

    pass setup: WNS 0.219 ns, TNS 0.000 ns
    pass hold: WNS 0.093 ns, TNS 0.000 ns
    pass insertion delay 2.306 ns at u_axi_slave/address[9]$_DFFE_PN0P_/CLK (axi_clk), limit 4.6 ns
    FAIL skew 0.653 ns over 10338 sinks, from u_channel2/u_hysteresis/high[3]$_DFF_PN0_/CLK (clk, 1.653 ns)
         to u_axi_slave/address[9]$_DFFE_PN0P_/CLK (axi_clk, 2.306 ns), limit 0.6 ns

Make ended with status 2, and the release run that followed was stopped.

Cause
-----

The skew is the specification's (0.6 ns over every register). Every AXI
register came about 0.3 ns later than in release 1.0: sign-off's clocks
check put the mean arrival of the AXI port registers at 2.005 ns at the slow
corner against 1.726 ns for ``clk`` (1.728 against 1.681 in 1.0). The
register file's five clock gates hung next to the root of the ``axi_clk``
tree, and the tree builder, which balances gated branches against the rest,
delayed the free branches to match them. Taking out the single buffer at the
tree's root did not help: the test clock mux then drove the long wire to the
next stage, and the flat check read 0.735 ns in the working build.

Fix
---

The register file stays on the free-running AXI clock (commit ``8924ccf``,
review row CG-12); its registers drew 1.9 mW in release 1.0. In the working
build the flat skew then read 0.214 ns and sign-off's power check 39.4 mW.
That layout then stood at 61.0% utilization against the floorplan check's
window of 51 to 61% (CG-13), and the next one failed sign-off's clock slew
at the divider (CG-14); both are in run albertite_trg-12. The clean run of
the commit with all three changes is signoff-06.
