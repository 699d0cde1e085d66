albertite_trg-17: release 2.3's top as an ECO on release 2.1's
==============================================================

Release 2.3 changes the top's four threshold trackers (specification,
sections Peak follower, Hysteresis and Threshold tracker): with tracking
on, a burst ends once the input is back at its level before the burst. The
tile's RTL is release 2.2's, and its ECO gives release 2.2's tile again
(``final.def`` ``48d1a1a9``). The top is the ECO on release 2.1's routed
top (``a5f980af``, rebuilt from commit ``4cdd918``) that takes the present
netlist, as in release 2.2 (record albertite_trg-16), now followed by a
routed timing repair.

Release 2.1's layout read +0.36 ns on a tracker's floor average, +0.37 ns
on its peak average, +0.59 ns and +0.81 ns into its high and low threshold
registers and +4.88 ns from those registers to the tile's pins, in the
flow's timing at placement parasitics (``estimate_parasitics
-placement``). Each run below is the ECO stage ``12_update`` from
synthesis on release 2.1's top, judged the same way and, where it went on,
on the routed stage's report.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Run
     - Change
     - Result
   * - 1
     - The mend's first form (``92c5e9c``): the peak average's target
       multiplexed between y and the burst's peak by the tile's end event,
       the floor's step of at least 1 as a zero test after the shift, the
       bound's compare behind the threshold multiply-add.
     - 1,268 cells come, 31 go. 231 endpoints short after the ECO's repair,
       -1.29 ns: the floor average (-1.09 to -1.21 ns), the thresholds
       (-1.25 and -1.35 ns) and the peak average (-0.91 ns, behind 0.9 ns
       of buffers on the tile's ``ev_end``). The 28 new operators are
       unknown to the choices file, and synthesis built them slow.
   * - 2
     - Peak target selected by the qualifier's end flag (the step after the
       end), floor + 1 as a last multiplexer, the bound and ``TRK_EN``
       registered beside the threshold register (53 new registers).
     - Stopped: a clock leaf took 9 loads and its parent already drove 8,
       so ``update.tcl`` had no room for a twin.
   * - 3
     - No new registers: the bound from the floor average of the same edge,
       compared between the threshold register and the tile's.
     - -1.77 ns routed, all at the tiles' threshold pins: the path from the
       core reset through a floor average's clear (4.34 ns behind the reset
       tree) and a ripple chain of 4.3 ns for the bound's increment and
       compare. Inside the tracker -0.44 to +0.48 ns.
   * - 4
     - Run 3, the peak average's end step from a subtraction of its own
       from the record writer's peak register (y meets no new gate), and a
       synthesis-only budget of 2.5 ns on the tiles' threshold pins.
     - Synthesis missed the budget by 2.45 ns and loosened its clock; -0.42
       ns routed, the tiles' pins -0.36 ns behind the reset tree.
   * - 5
     - Budget 3.5 ns; the paths from the core reset through the trackers'
       clears into the tiles' threshold pins set false as class (a) in the
       layout, since the tile's threshold register clears on the same
       reset.
     - 1,636 cells come, 137 go. -0.14 ns routed (floor averages -0.27 ns
       at placement: an ``inv_1`` ECO cell on a tile's ``y`` with 1.19 ns
       of wire, and the floor's step test built as a chain); the tiles'
       pins +0.36 to +2.42 ns.
   * - 6
     - Run 5 and stage ``13_eco``: ``repair_routed_timing`` with release
       2.1's routed margins (hold 0.05 ns, 2% of the period for fill, 15%
       and 10% under the load and slew limits).
     - +0.10 ns setup, +0.07 ns hold, clean route. Sign-off's slack check
       alone (``--only slack,electrical,clocks``): +0.079 ns, worst a
       peak average's path from the record writer's peak register through
       the new subtraction (5.6 ns of ripple logic).
   * - 7
     - Run 6 with a setup margin of 0.3 ns and 6 rounds in ``13_eco``.
     - +0.08 ns and 7 pins at their load or slew limits: taken back.
   * - 8
     - Run 6 with a synthesis-only budget of 4.5 ns on the path from the
       record writers' peak registers into the peak averages.
     - 1,836 cells come, 196 go. ``13_eco``: +0.20 ns, hold +0.07 ns, no
       pin at a limit, clean route. Sign-off's slack check alone: setup
       +0.209 ns, hold +0.043 ns, worst paths the trackers' peak and floor
       averages and thresholds (+0.209 to +0.224 ns).

Run 8 is the release's layout. Its top's ``final.def`` is ``f836d8fe`` (run 6's was ``05312521``).
Setup reads +0.209 ns against release 2.2's +0.413 ns: the new gates lie
on the tracker's paths from the tiles' y and into the threshold registers,
placed by the ECO beside cells that kept their places, and the routed
repair found no further gain within the load limits. The goal of +0.100 ns
is met.
