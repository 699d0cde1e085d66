release-02: both levels with the release bars, SIGNOFF PASS
============================================================

``make release`` ran on the build of run signoff-03 (fresh clone of commit
``ab66c6f``), right after its ``make signoff``. It ran ``signoff run
--release`` on the tile and then on the top, each in a folder of its own
(``build/signoff/<level>.release``), with ``signoff/pending`` empty. A
release allows no open item, and on dies of over 10,000 cells it leaves out
the kit's extra DRC rules.

Sign-off, as printed (shortened)::

    PASS  lvs          9 of 9 items passed, 164 s
    PASS  drc          3 of 3 items passed, 236 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    PASS  lvs          11 of 11 items passed, 585 s
    PASS  drc          3 of 3 items passed, 1003 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS albertite_trg: 31 passed; not applicable: frozen, rebuilt, faults

Make ended with status 0. Every check that passed in signoff-03 passed here
with the same figures: the top's drc with the kit's density deck on the GDS
that holds the tiles, all fill and the TopMetal2 straps, the top's lvs of
the tiles' inside, and the levels check on the tile's release run. Release
1.0 is signed off at the release bars.

The items that release-01 failed on, and how each went:

.. list-table::
   :header-rows: 1

   * - Item in release-01
     - Now
   * - ``trg_channel:drc:rule/TM1.c``, ``rule/TM2.c`` (density 0%)
     - Not judged on the tile: a tile is a partition, and its configuration
       leaves the density deck out with that reason; the top's GDS holds it.
   * - ``albertite_trg:drc:rule/TM2.c`` (density 0%)
     - TopMetal2 at 45.3% from the supply straps; rule met.
   * - ``albertite_trg:lvs:inside/trg_channel``
     - Passed, from the tile's passing drc.
   * - ``albertite_trg:levels``
     - Passed.
