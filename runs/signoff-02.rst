signoff-02: clean make signoff with fill, density and the outline goals
=======================================================================

``make signoff`` ran from a fresh clone of commit ``e0f65c0`` with an empty
build folder. It synthesized and laid out both levels to GDS, filled both
GDS files, ran the whole ``signoff run`` on the tile and then on the top,
and then the project's own checks with their bad inputs. Make ended with
status 0. The routed layouts are those of runs trg_channel-05 and
albertite_trg-10 (the same ``final.def``, SHA-256 ``0061c8b1`` and
``916ae18f``), so every timing figure equals run signoff-01's and the record
check passed on both levels.

Sign-off, as printed (shortened)::

    OPEN  drc          3 of 5 items passed, 290 s
            fail rule/TM1.c: 1 of 'Min. global TopMetal1 density [%]: 25.00.' in trg_channel [open: ...]
            fail rule/TM2.c: 1 of 'Min. global TopMetal2 density [%]: 25.00.' in trg_channel [open: ...]
    PASS  goals        1 of 1 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF OPEN trg_channel (not signed off): 28 passed; open: drc; not applicable: frozen, macros, rebuilt, levels, faults

    OPEN  lvs          11 of 12 items passed, 485 s
    OPEN  drc          3 of 4 items passed, 2840 s
            fail rule/TM2.c: 1 of 'Min. global TopMetal2 density [%]: 25.00.' in albertite_trg [open: ...]
    OPEN  levels       0 of 1 items passed
            fail trg_channel: build/signoff/trg_channel/report.json says OPEN [open: listed at the block's level]
    PASS  goals        4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN albertite_trg (not signed off): 28 passed; open: drc, lvs, levels; not applicable: frozen, rebuilt, faults

Every other check passed on both levels, slack, clocks, electrical, routing,
antenna, IR drop, power, equivalence and the bench among them. The open
items come from one cause. The kit's density deck asks for 25% of
TopMetal1 and TopMetal2 over the die, while the tile has no TopMetal1 (the
top's straps and fill run over it) and TopMetal2 belongs to the chip's
grid. The top's lvs takes the tile's inside as clean only from a tile run
whose drc passed, and the levels check takes the tile's verdict, so both
wait on the tile's two density items. The tile's own lvs passed on the same
GDS (9 of 9).

The first attempt, from commit ``d3cd2c9``, gave the same tile result; the
top's lvs then stopped with an error on ``inside/trg_channel``, and that run
was stopped during its DRC once the cause was clear. The item was listed as
pending behind the tile's density items, and this run followed.

The top's DRC took 47 minutes against 21 in run signoff-01 without fill.
The part that ended last was the extra rules' latch-up rule LU.d1.

.. list-table::
   :header-rows: 1

   * - Figure
     - trg_channel
     - albertite_trg
   * - Verdict
     - OPEN (drc: TM1.c, TM2.c)
     - OPEN (drc: TM2.c; lvs and levels behind the tile)
   * - Setup WNS, slow, func
     - +0.472 ns
     - +0.104 ns
   * - Hold WNS, fast
     - +0.092 ns
     - +0.052 ns
   * - Outline (die_area_um2 goal)
     - 372,761 um2 (limit 372,762)
     - 3,002,741 um2 (limit 3,002,742)
   * - Density after fill, Metal1 to Metal5
     - 40.9 to 49.6%
     - 41.8 to 50.2%
   * - TopMetal1, TopMetal2, Activ
     - 0, 0, 35.6%
     - 47.8%, 0, 37.7%
   * - DRC markers but density
     - 0
     - 0

The project's own checks on the same layouts::

    flat timing func slow: pass   setup +0.088 ns, insertion 1.944 ns, skew 0.375 ns
    flat timing func fast: pass   insertion 0.838 ns, skew 0.180 ns
    flat timing shift slow: pass
    flat timing shift fast: pass
    SCAN-SHIFT PASS: 24 chains
    X-CHECK PASS
    level targets: pass (tile insertion 0.940 ns; IR 0.029% + 0.069%)
    worst paths: each session 0.0 ps from sign-off; the worst-path record written again, unchanged
    pass fill timing trg_channel: worst slack change setup -144.7 ps, hold -2.7 ps
    pass fill timing albertite_trg: worst slack change setup -60.2 ps, hold -0.5 ps

Each bad input failed as it must (the floorplan and flow checks, flat timing
with a slowed tile clock, a scan chain one flop longer, the four-state check
without a core reset, the level targets, the worst paths with the wrong
corner's parasitics and with a cut report, the fill timing with a GDS
without fill).

Not checked: sign-off times the layout without its fill (measured apart, as
above), and the fill inside the tiles is left out of the top's measurement.
