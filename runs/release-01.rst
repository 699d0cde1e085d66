release-01: both levels with the release bars
==============================================

``make release`` ran on the build of run signoff-02 (fresh clone of commit
``e0f65c0``), right after its ``make signoff``. It ran ``signoff run
--release`` on the tile and then on the top, each in a folder of its own
(``build/signoff/<level>.release``). A release allows no open item, and on
dies of over 10,000 cells it leaves out the kit's extra DRC rules, which the
runs of signoff-02 did include.

Sign-off, as printed (shortened)::

    FAIL  drc          3 of 5 items passed, 252 s
            fail rule/TM1.c: 1 of 'Min. global TopMetal1 density [%]: 25.00.' in trg_channel
            fail rule/TM2.c: 1 of 'Min. global TopMetal2 density [%]: 25.00.' in trg_channel
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF FAIL trg_channel (not signed off): 28 passed; failed: drc; not applicable: frozen, macros, rebuilt, levels, faults

    ERROR lvs          11 of 12 items passed, 607 s
            error inside/trg_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    FAIL  drc          3 of 4 items passed, 1019 s
            fail rule/TM2.c: 1 of 'Min. global TopMetal2 density [%]: 25.00.' in albertite_trg
    FAIL  levels       0 of 1 items passed, 0 s
            fail trg_channel: build/signoff/trg_channel.release/report.json says FAIL
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL albertite_trg (not signed off): 28 passed; failed: drc, lvs, levels; not applicable: frozen, rebuilt, faults

Make ended with status 2. Every item that failed is one that signoff-02
showed as open, and every check that passed there passed here, the record
check among them. The failures have the one cause given in signoff-02: the
kit's global minimum of 25% on TopMetal1 in the tile and on TopMetal2 at
both levels, layers that the layer plan leaves to the top and to the chip.
The top's lvs of the tile's inside and its levels check follow from the
tile's drc.

No fix was tried. Filling TopMetal2 would take the chip's grid layer, and
TopMetal1 in the tile would run into the top's straps and fill, so both
would change the layer plan that the requirements set. Release 1.0 is
therefore not signed off at the release bars, and the items stay in
``signoff/pending``.

The DRC of the top took 17 minutes without the extra rules, against 47 with
them in signoff-02.
