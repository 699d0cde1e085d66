release-03: the release bars on the build of signoff-04
========================================================

``make release`` ran on the build of run signoff-04 (fresh clone of commit
``9734ec2``), right after its ``make signoff``, as in release-02: ``signoff
run --release`` on the tile and then on the top, each in its own folder,
with ``signoff/pending`` empty. Make ended with status 0.

Sign-off, as printed (shortened)::

    PASS  lvs          9 of 9 items passed, 146 s
    PASS  drc          3 of 3 items passed, 219 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    PASS  lvs          11 of 11 items passed, 592 s
    PASS  drc          3 of 3 items passed, 878 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS albertite_trg: 31 passed; not applicable: frozen, rebuilt, faults

The layouts are those of signoff-03 and signoff-04, so the figures equal
release-02's.
