albertite_trg-12: the clock-gated top of release 1.1
====================================================

The top's RTL now gates its rarely loaded registers and has a deskew ring in
place of the shift lines (commit ``d70db21``, *Albertite-TRG
specification*, section Clock gating and power). The tile is unchanged: its
stamps did not move and its ``final.def`` is still ``0061c8b1``. Synthesis
of the top gave 23,845 cells against 25,364 on the first RTL, since the
enable multiplexers of the gated registers are gone, and 24,362 on the
final one, whose register file is ungated again. Every stage of the top ran again from
synthesis; the floorplan, grid and pins are those of albertite_trg-11.

First layouts and what they showed
----------------------------------

#. The first RTL, without the sample registers' gates, routed clean at the
   first try. Sign-off's power, slack, clocks and electrical checks passed
   with 41.5 mW, setup +0.031 ns and hold +0.038 ns. The power table
   (``checks/power_by_unit.py``) showed the record writers down from 5.07
   to 0.67 mW and the register file from 1.92 to 0.04 mW, but the deskew
   rings at 4.20 mW, as much as the 1.0 lines. The bench's front end changes
   the samples in every cycle, valid or not (valid is high in 28% of the
   workload), and an entry whose clock is held low still draws power on
   each change at D, since its master latch is open. The west and spine
   sample registers now load with valid, behind gates of their own (review
   row CG-9).
#. With those gates the global route after the repair stopped on one track
   of overflow. The router had stored no markers of its own in that route
   (GRT-1279): the report held the first route's marker, which the stage
   then counted. The stage now removes the first route's markers before
   the route after the repair. A full global route tried in its place left
   two tracks and was taken out again.
#. The detailed route then kept one TopMetal1 spacing marker over SRAM 1,
   on a leaf of the write group's tree of channel 1, whose registers lie
   partly at the SRAM's pins and partly in the north strip; with a marker
   left the router skipped its antenna step, and 73 antenna violations
   stood. Sink clusters now span 200 um at most (leaves' spans at the 90th
   percentile went from 144 to 120 um); ``-clone_clock_gates`` was tried as
   well, left the database unchanged, and was taken out. Two TopMetal1
   markers stayed, both short jogs between neighbouring tracks over the
   SRAMs (on a clock net of the same tree and on a signal net), at the same
   places after three rounds of routing their nets again. The mending now
   closes each marker's box, widened by 1 um, on its layer while the nets
   are routed again, and opens it afterwards: clean in two rounds, with no
   antenna violations.
#. Sign-off's slack check then failed hold in shift mode at the fast
   corner by 31 ps, on 28 paths from the register file into the settings
   copies, which sit behind their own gates. In shift mode the AXI domain
   takes ``clk`` through the test clock mux, ahead of the divider, so the
   register file is clocked about 0.2 ns earlier than in functional mode,
   which is all the flow times. The routed ECO now times shift mode at the
   fast corner beside functional mode. A general hold repair there with
   0.1 ns in hand took 2,037 buffers for 181 ends, most of them ports and
   SRAM inputs that sign-off passes, and was dropped; each copy with less
   than 0.1 ns of hold there gets a delay cell instead (19 of 416).
#. Hold then passed (+0.024 ns), and setup read +0.080 ns, on the AXI
   reset's AND into the commit pipeline's first stage, 30 buffers (5.3 ns)
   down the reset tree; ``make fill-timing`` took 105 ps from it. The
   reset trees have 796 and 3,866 loads, and the routed repair deepens them
   (that AND went from 23 to 28 buffers down, from 1.0 to 0.3 ns of slack in
   the flow's timing). After the routed repair, each gate that takes a
   synchronized reset as data and has under 0.5 ns of setup slack is now fed
   by a buffer of its own from the synchronizer (two gates).

#. That layout (``final.def`` ``25518271``) passed every sign-off check in
   the working build and in the first clean run, signoff-05, whose flat
   timing check then failed on 0.653 ns of skew over both clocks: the
   register file's five gates had made the whole AXI tree 0.3 ns later. The
   tree's root buffer, taken out, did not help (0.735 ns, the test clock mux
   then driving the long wire itself); the register file without its gates
   gave 0.214 ns (review row CG-12).
#. The layout without the register file's gates stood at 61.0%
   utilization, over the floorplan check's window of 51 to 61%: the west
   registers' gate clocked them later than the sample ports' budget counts
   from, and hold repair had put 63 buffers on the sample inputs. The west registers load in every cycle again, the
   spine registers keep their gates: 60.4% (CG-13).
#. Sign-off's clocks check then failed the divider's clock pin at 173 ps of
   slew against 150 ps: the placer had put the divider 265 um from the
   ``clk`` pin, whose net clocks it directly. Moving it beside the pin made
   the AXI tree 0.27 ns later (flat skew 0.595 ns); moving it with its buffer
   and the test clock mux ahead of the tree gave 0.653 ns. A buffer beside
   the pin now drives the divider's branch of the pin's net: 80 ps, flat
   skew 0.516 ns in the working build (CG-14). On this final layout the ECO
   stage added no delay cells before settings copies and no reset taps.

Stage table
-----------

The flow's own reports of the final layout (``final.def`` ``61161bb6``),
slow corner for setup and both corners for hold, against the last release
layout:

.. list-table::
   :header-rows: 1

   * - Stage
     - albertite_trg-11 (1.0): setup, hold WNS
     - albertite_trg-12 (1.1): setup, hold WNS
   * - 4_gplace
     - -1.33, -0.68 ns
     - +0.12, -0.71 ns
   * - 5_repair
     - +0.31, -0.67 ns
     - +0.46, -0.71 ns
   * - 6_cts
     - +0.12, +0.03 ns
     - +0.24, +0.03 ns
   * - 8_groute (overflow)
     - -0.05, +0.05 ns (0)
     - -0.50, +0.06 ns (0)
   * - 9_droute (router markers)
     - +0.05, +0.05 ns (0)
     - +0.04, +0.05 ns (0)
   * - 11_eco
     - +0.16, +0.05 ns
     - +0.19, +0.05 ns
   * - Design area with macros, 11_eco
     - 2,401,980 um2
     - 2,403,386 um2
   * - Wire length, 11_eco
     - 2,303,651 um
     - 2,335,970 um
   * - Clock ``clk``, latency spread at the slow corner (flow)
     - 1.72 ns
     - 1.61 ns
   * - Clock buffers made by the tree builder
     - 778
     - 976

The ECO stage added 2 delay cells before the reset synchronizers and routed
clean.

Sign-off
--------

In the working build, sign-off's timing, clocks, electrical, routing,
antenna and power checks passed on the final layout: setup +0.012 ns (SRAM
read path of channel 2), hold +0.028 ns (shift mode, fast corner), clock-pin
slew 80 ps, 39.58 mW. Both levels' figures were recorded in
``runs/signoff.csv`` with ``--record`` and ``--only`` before the clean run;
the tile's power moved from 6.728 to 6.667 mW, since its inputs now hold
the last valid pair between steps. An earlier recording of the top was
thrown away: it ran while the tile's sign-off, started beside it, had
emptied the tile's folder, and it counted the tiles at nothing (9.89 mW).
The whole sign-off of the final layout, from a clean checkout, is run
signoff-06.
