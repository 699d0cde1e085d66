albertite_trg-18: release 2.4, the top's area recovered
======================================================

Release 2.3's top (``final.def`` ``f836d8fe``, run signoff-13) held 591,193
um2 of cells in its 887,209 um2 of rows, 66.6%, against the floorplan's
window of 56 to 66% and the ceiling of 65.0% that release 2.1 kept for
later ECOs (*Albertite-TRG floorplan*, section Checks). The ceiling asks for
at most 576,685 um2, 14,508 um2 less, with release 2.3's function, cases,
benches, model and limits unchanged.

Where the area was. Against release 2.1's routed top (``a5f980af``), the
synthesized logic of release 2.3's top held 13,250 um2 more, the ECO's own
inverters 2,087 um2 and the repairs' buffers some 2,400 um2 more. The top's
synthesis alone gave the mend 17,739 um2 (1,888,068 against 1,870,329 um2
for the top with the tiles' and SRAMs' views): 7,957 um2 of it came from
the two synthesis-only budgets, and the tracker alone, synthesized on its
own with its ports untimed, took 34,938 um2 against release 2.2's 32,458.
On the routed top's extraction (flow's timing, slow corner) 3,088 buffers
had over 1 ns of setup slack on both sides, and over 2,100 cells above
their kind's smallest size had over 0.4 ns at their outputs: release 2.1's
flow sized and buffered them at placement and global route, where setup
reads some 0.6 ns worse.

Each run below is judged by the floorplan check's cell count of the
stage's database (``make check-floorplan-albertite_trg``, spare cells
apart; the ceiling is 576,685 um2) and the flow's worst setup and hold at
the end of the stage. The area recovery stage's own log counts cells
without the taps and ties, 4,948 um2 less.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Run
     - Change
     - Result
   * - 1
     - Attempt 1, smaller forms of the mend's operators: one subtraction,
       shift and addition for the peak average, whose target the
       qualifier's end flag chooses between y and the burst's peak, and the
       floor's minimum step as the lowest bit of its one addition (the
       tracker alone: 34,522 um2 for 34,938), with both synthesis budgets;
       ECO stages ``12_update`` and ``13_eco``.
     - 591,972 um2 (66.7%), setup +0.19 ns: the peak average's budget now
       asks for a fast form of the shared datapath.
   * - 2
     - Run 1 with the thresholds' budget alone.
     - 587,439 um2 (66.2%), setup +0.15 ns, hold +0.07 ns.
   * - 3
     - Run 1 with no synthesis budget.
     - 586,028 um2 (66.1%), setup -0.04 ns into a tracker's peak average:
       taken back.
   * - 4
     - Attempt 2, area recovery on run 2's routed top (stage ``14_area``):
       buffers out where the paths through them keep 0.6 ns, sizes down
       where the outputs keep 0.4 ns, fanout and load judged before the
       pass.
     - 799 buffers out, 1,349 cells smaller. The new routes left -0.10 ns
       on the AXI read data (``s_axi_rdata[28]``), and the routed repair
       found 87 fanout limits broken where earlier removals had merged a
       net's neighbours; it gave back 2,786 um2. 578,120 um2 (65.2%).
   * - 5
     - Run 4; a cell is made smaller only with 0.4 ns through its inputs as
       well, since their nets are routed again.
     - 577,636 um2 (65.1%); the route still -0.05 ns on the read data.
   * - 6
     - Run 5 with at most 6 loads and half of the capacitance limit, judged
       before the pass.
     - 269 buffers out: 580,684 um2 (65.4%).
   * - 7
     - Run 5 with fanout (8) and load (0.6 of the limit) judged on the
       merged net in each removal's trial.
     - 714 buffers out, 1,398 cells smaller, 577,175 um2 (65.1%); the
       route -0.26 ns on ``s_axi_rdata[28]``.
   * - 8
     - Run 7 with 0.5 ns to remove and 0.3 ns to keep.
     - 576,163 um2 (64.9%), but the routed repair ended at +0.038 ns
       (``s_axi_rdata[8]`` and ``[11]`` had lost 0.4 ns in the route):
       taken back.
   * - 9
     - Attempt 3, run 7 leaving alone every net that reaches into the SRAM
       block (the SRAMs, the gap between their columns and two rows
       around them), whose gap and TopMetal1 are at capacity.
     - 578,621 um2 (65.2%), the route +0.147 ns, setup +0.15 ns.
   * - 10
     - Run 9 with 0.5 ns to remove, 0.3 ns to keep and to size.
     - 577,355 um2 (65.1%), setup +0.149 ns.
   * - 11
     - Run 10 with hold bounds of 0.1 ns after a change and 0.2 ns before
       a removal (from 0.15 and 0.3 ns).
     - 576,520 um2 (65.0%, 166 um2 under the ceiling), setup +0.154 ns,
       hold +0.065 ns.
   * - 12
     - Run 11's stage on run 3 (no synthesis budget).
     - 575,900 um2 (64.9%), setup -0.040 ns into the peak averages: taken
       back.
   * - 13
     - Run 11; a smaller size routes only the nets of pins whose shapes
       move (a flop's Q alone), so flops and cells beside busy nets may
       shrink.
     - 1,460 cells smaller, 49 flops among them; the routed repair gave
       back 963 um2: 576,689 um2, 3 um2 over the ceiling.
   * - 14
     - Run 13 with the tiles' pins' nets allowed (the tiles' timing views
       take their inputs' slew); SRAM pins stay out.
     - 850 buffers out, 1,554 cells smaller, 3,049 nets routed again, the
       routed repair 762 um2 back: 576,166 um2 (64.9%), setup +0.148 ns,
       hold +0.067 ns, no router marker.

Run 14 is the release's layout, ``final.def`` ``dbf8983f``, built again
from a fresh clone for sign-off (run signoff-14). The ceiling is met by 520
um2. Of the cells still above their kind's smallest size in it (the
flow's extraction, slow corner), 614 (10,023 um2) lie on paths with under
0.5 ns at their outputs, 255 (4,672 um2) drive an SRAM pin or a net that
reaches into the SRAM block, and 509 (8,205 um2) keep their size for a load,
slew or slack bound of a smaller one or of the nets that it would route
again; the clock tree's 1,042 cells (13,398 um2) were not touched.

Sign-off (run signoff-14) reads the top at setup +0.106 ns, hold +0.041
ns and setup with fill +0.041 ns, where the flow's timing at the end of the
stage read +0.148 and +0.067 ns. The worst path runs from a record writer's
peak register, whose output drives 143 fF, through the peak average's
target choice and its now shared subtraction, shift and addition (34
gates); the routed repair's own view, with 20% on wire capacitance for
fill, left it as the repair's last miss and could not shorten it further
within its limits. A trial of the stage with 0.05 ns of setup margin in its
final repair read the same +0.147 ns at its end, with 571,108 um2 in its own
count, and was not taken further.
