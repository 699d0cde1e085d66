Design review
=============

The plan was reviewed against the customer's requirements before design
work, by readings that worked concrete cases through it: ordinary operation,
limits with errors and mode changes, and budgets. A second reading of the
plan added the rows PR-1 to PR-5, and the closure of the layouts added PR-6
to PR-8. The clock gating of release 1.1 was reviewed as a plan, from the
requirements and the specification alone, with the faults sought at enables,
resets and mode changes (rows CG-1 to CG-8), and its layout added CG-9 to
CG-14. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. "Bench" names a run of the top-level testbench by its plusargs, "model"
a unit test of the reference model.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The advance enable came from a per-region register one edge after the
       west register, while the tile input register took the pair at edge 1.
       After an idle gap the first pair of a run was lost and the last taken
       twice.
     - serious
     - Samples pass one free-running spine register that matches the enable
       register, so the first gated register sees each pair with its enable.
       Latency is 13+K cycles.
     - Bench ``+case=gaps +rate=burst`` (first and last pair of each run of
       valid) and ``+case=traffic +rate=3`` against ``+case=traffic
       +mode=workload``, bit for bit.
   * - DR-2
     - A 12-bit follower state never releases below 2^m - 1, so at m = 9 a
       burst of envelope 400 never ends.
     - serious
     - The follower state has 9 fraction bits and y is its integer part.
     - Model tests ``test_decay_below_low_at_shift_2`` and ``_9``; bench
       ``+case=thresholds`` (channels 1 and 2).
   * - DR-3
     - Crossing rules of the form y(n-1) < high <= y(n) miss a start or an end
       when the tracker moves a threshold past a flat y, and the start
       fraction reached 64 when y equalled the threshold.
     - serious
     - Start at the first idle step with y - high > 0, end at the first
       burst step with y - low < 0, fractions from those differences; low is
       clamped to at most high.
     - Bench ``+case=thresholds`` (y on the low and the high threshold,
       low programmed above high) and ``+case=tracker +rate=3`` (moving
       thresholds).
   * - DR-4
     - The trigger named the burst start while the strobe came at the
       qualifying end, a whole burst width later, against the 22-cycle and
       8-cycle limits.
     - serious
     - The trigger point is the end crossing of the qualifying burst; the
       record keeps the start and the width.
     - Bench ``+case=traffic +mode=workload``: trigger_latency_cycles 21,
       fraction_lag_cycles 3; every trigger's index and fraction compared.
   * - DR-5
     - With every top register on the advance enable a record write request
       stays high while valid is low, so a host read of that channel never
       completes.
     - serious
     - SRAM ports, capture registers, read path, write request, arm capture
       and output pulses work in clock cycles.
     - Bench ``+case=gaps +rate=burst`` (reads in valid gaps) and
       ``+case=traffic`` (reads aimed at record writes).
   * - DR-6
     - A core reset during a pending commit or record read lost its
       response, and right after rst_n rose the AXI side accepted an access
       while the core was still in reset.
     - serious
     - The AXI side takes "core in reset" from a registered copy of the
       synchronized core reset; pending core accesses end with SLVERR; the
       interface names the first pair and access taken after release.
     - Bench ``+case=core_reset`` and ``+case=core_reset +rate=burst``.
   * - DR-7
     - An asynchronous AXI reset during a pending commit cleared the shadow
       registers between clock edges, so tiles could load different sets.
     - serious
     - The AXI domain is reset through a synchronizer on both edges and the
       reset cancels a commit that has not loaded.
     - Bench ``+case=axi_reset +rate=burst``.
   * - DR-8
     - The top's cell area was taken far too small, which left the top at 24
       to 39% utilization in the 1.5:1 outline.
     - serious
     - The floorplan is derived from the synthesized areas.
     - *Albertite-TRG floorplan*, derivation of the sizes; the floorplan
       check (``make check-floorplan``).
   * - DR-9
     - The plan had no split of clock latency between tile and top, so flat
       skew exceeded 0.6 ns.
     - serious
     - Tile insertion at most 1.3 ns; the top's tree takes it as the
       insertion behind each tile clock pin.
     - The flat timing script (``make check-flat``): insertion 1.944 ns and
       skew 0.375 ns over every register in run signoff-01.
   * - DR-10
     - AXI4-Lite allows the next write before the commit's response, so a
       new coefficient could reach the tiles with the old rest of the set.
     - minor
     - awready and wready stay low from the commit's handshake until its
       response.
     - Bench ``+case=axi_reset +rate=burst``.
   * - DR-11
     - A one-cycle trig_arm pulse while valid was low was lost.
     - minor
     - A rising edge of trig_arm arms the trigger in any cycle.
     - Bench ``+case=gaps +rate=burst``.
   * - PR-1
     - The fraction spans the two-sample step, so index plus fraction/64
       placed a crossing between steps 100 and 101 (dl 30, then -10) at
       200.75, 201.75 or 202.75, never at 201.5.
     - serious
     - A seven-bit quotient over the step; its top bit, one comparison at
       the hysteresis step, is added to the index of the earlier step.
     - Model test ``test_end_crossing``; bench ``+case=thresholds``
       (channel 0 is the example) and every run's indices and fractions.
   * - PR-2
     - Port budgets had no clock arrival to refer to, and the timebase's 65%
       cannot be met from the clk pin with the planned insertion delay.
     - serious
     - Port delays count from the port registers' mean clock arrival at
       each corner, and that latency is handed to the chip team as a clock
       tree requirement.
     - Constraints of both modes (``at_mean_arrival``), the integration
       notes, sign-off's port budget and clock checks.
   * - PR-3
     - Asynchronous reset assertion made transitions between the two
       domains that no clock edge times.
     - serious
     - Both resets are synchronized on both edges before any functional
       register; the AXI side's copy comes from the synchronous core reset.
     - Sign-off's crossings check on the final netlist; bench
       ``+case=core_reset`` and ``+case=axi_reset +rate=burst``.
   * - PR-4
     - A follower that compares the envelope with the unreleased state drops
       below a steady envelope (state 106, m = 2, envelope 100 gives 79) and
       splits one burst into many.
     - serious
     - The next state is the larger of the envelope and the released state.
     - Model test ``test_steady_envelope_is_followed``; bench
       ``+case=traffic +mode=workload``.
   * - PR-5
     - A tracker whose peak average learns only during bursts locks a
       channel out when the bursts get smaller than the high threshold.
     - serious
     - After TRK_TIMEOUT steps without a start the peak average also learns
       between bursts.
     - Model tests ``test_smaller_bursts_found_after_timeout`` and
       ``_lost_without_timeout``; bench ``+case=tracker +rate=3``.
   * - PR-6
     - The macro was handed over without fill. A chip's fill tool does not
       enter a hard macro, so Metal1 to Metal5 stood at 8.6 to 28.4% in the
       tile against the kit's minimum of 35%, and fill added after sign-off
       would change the parasitics that were signed off.
     - serious
     - Both levels are filled in their GDS by the kit's rules, sign-off runs
       the density deck, and the fill's effect on timing is measured.
     - Sign-off's drc with density (run signoff-02); ``make fill-timing``;
       run fill-01.
   * - PR-7
     - The clock latency handed to the chip team counted from the input of
       the clock driver that the constraints assume (an ``sg13g2_buf_4``),
       0.21 ns more than from the ``clk`` pin at the slow corner, and the
       timing models carried no clock insertion at all.
     - serious
     - The models' clock tree paths and the integration notes give the
       insertion from the pin, and the notes give the constraints' figure
       beside it.
     - The hand-off check (models against the notes) and the timebase
       budget run on the views alone (``make handoff-budget``).
   * - PR-8
     - The kit's global density minimum of 25% on TopMetal1 and TopMetal2 was
       judged on each level as on a die. The tile, which by the layer plan
       has neither layer, and the top, which left TopMetal2 to the chip,
       stood at 0%, and with the tile's drc open the top's lvs did not take
       the tile's GDS as clean, so the release failed (run release-01).
     - serious
     - Density is judged where a die's shapes are, at the top: the tile's
       sign-off leaves the density rules out and keeps its fill, and the
       top draws the chip grid's TopMetal2 straps (20 um at 88.2 um, 45.3%
       of the layer) in its power-grid stage as its supply pins.
     - Sign-off's drc with density at the top and the release runs
       (runs signoff-03, signoff-04, release-02 and release-03); the top's
       fill report.
   * - CG-1
     - The plan's reset term was not defined. Read as the ``rst_n`` pin, about
       100 gate latches would take an unsynchronized input, and with
       ``!core_ready`` on every gate the pointer, record pointer and capture
       register would load at the first edge after the release (first record
       in slot 1, nonzero pairs at deskew 16).
     - serious
     - Gates whose registers clear on a reset open on the synchronized reset
       of that domain; only the copies and averages, which keep their own
       load condition, use ``!core_ready``, which the specification now
       defines. No reset pin reaches a gate.
     - Bench ``+case=core_reset`` and ``+case=core_reset +rate=burst``;
       ``make check-compare`` (core resets at random times against 1.0, every
       SRAM port and tile input step compared); sign-off's crossings check.
   * - CG-2
     - The deskew read address had no next-state rule. Registered from the
       tap register's output, a change from 0 to 5 at full rate lets the tile
       take entry ``pointer`` (pair n-16) for one step, and an address from
       the registered pointer reads pair n-d-1 in steady state.
     - serious
     - The address loads (pointer after the edge - min(DESKEW, 16)) mod 16
       at every edge, with the clamp before the subtraction.
     - ``make check-compare`` (deskew 0 to 31 written at random times, at
       full rate, one in three and random valid); its bad input, the address
       taken from the tap register, fails it (``make check-compare-bad``).
   * - CG-3
     - The write pointer was put on the channel's existing advance gate,
       whose enable the table gave as advance or core reset.
     - minor
     - The pointer has a gate of its own; the existing advance gates are
       unchanged (advance or synchronized core reset, as in 1.0).
     - RTL as built; ``make check-compare``.
   * - CG-4
     - Each new gate sits at the root of its subtree, so its clock arrives
       early, and its enable (the pointer decode, the settings flag from
       ``axi_clk``) has less than a period. The capture register at the SRAM
       pins moves to a subtree of its own.
     - minor
     - No change to the plan; the gating checks and the SRAM read paths are
       timed in sign-off at every corner.
     - Sign-off's slack check, gating setup and hold included, in both
       modes and at every corner (run albertite_trg-12).
   * - CG-5
     - The AXI reset sets *settings written* through the register's clear
       pin, an arc that sign-off times only for recovery and removal, so a
       late arrival would not be seen.
     - minor
     - No change: the settings themselves reach the copies through the same
       kind of arc, as in 1.0. The copies load at two ``clk`` edges of the
       ``axi_clk`` cycle after the reset's edge, the second a full
       ``axi_clk`` period after it. Listed as an open point.
     - Bench ``+case=axi_reset +rate=burst``; ``make check-compare`` (AXI
       resets at random times). Not timed.
   * - CG-6
     - After shift mode without a reset, 1.0's copies followed the register
       file within a cycle, and 1.1's keep their scan data until a write.
     - minor
     - The specification requires both resets after shift mode; every
       register holds scan data then, the register file included.
     - Specification, section Clock gating and power. Not simulated.
   * - CG-7
     - With both resets low at time zero and the AXI reset released first,
       the AXI synchronizer sees no clock edge until the core reset ends
       and the divider runs. This holds for 1.0 as well.
     - minor
     - No change; the interface's reset sequence releases the core first.
     - ``make check-x`` (both resets from time zero). Not run with the
       other order.
   * - CG-8
     - The plan's power estimate was not founded: 1,280 deskew flops at 5.9
       uW would be 7.6 mW, not 4.1, and the valid rate of the workload was
       not stated.
     - minor
     - The specification gives the workload (valid in 28% of its cycles)
       and the measured figures.
     - Power tables of runs signoff-04 and albertite_trg-12.
   * - CG-9
     - Measured on the first 1.1 layout, the deskew rings drew 4.2 mW, as
       much as the 1.0 lines: the front end's samples change in every
       cycle, and an entry whose clock is held low still draws power on
       every change at D, since its master latch is open.
     - serious
     - The spine registers load with the registered valid, behind a gate
       for each channel, so the rings and tile inputs see new data only on
       steps. A gate on the west registers as well was tried and taken out
       again (CG-13).
     - Power tables of run albertite_trg-12; bench and ``make
       check-compare`` (tile input compared on steps).
   * - CG-10
     - A leaf of a gated group's tree took sinks north and south of the
       SRAM block, 300 um apart, and its TopMetal1 wire over the SRAMs left
       a spacing marker beside a strap that rerouting did not clear.
     - minor
     - Sink clusters span 200 um at most, and the router's mending closes a
       marker's box while its nets are routed again.
     - Runs albertite_trg-12; sign-off's routing check.
   * - CG-11
     - In shift mode the AXI domain takes ``clk`` ahead of the divider, and
       the settings copies behind their gates missed hold by up to 31 ps at
       the fast corner (28 ends), which the flow's functional timing did not
       see.
     - serious
     - The routed ECO times shift mode at the fast corner, and each copy
       with less than 0.1 ns of hold there gets a delay cell (19).
     - Sign-off's slack check in shift mode (run albertite_trg-12).
   * - CG-12
     - With five gates in the register file, the tree builder hung them next
       to the root of the ``axi_clk`` tree and balanced its free branches to
       them, so every AXI register was clocked about 0.3 ns later than in
       1.0, and the flat skew over both clocks read 0.653 ns against the
       specification's 0.6 ns (first clean run, signoff-05). Taking out the
       tree's first buffer did not help.
     - serious
     - The register file stays ungated (1.9 mW); its settings-written flags
       stay. Flat skew 0.556 ns on the final layout.
     - ``make check-flat`` (both modes and corners), run signoff-06.
   * - CG-13
     - A gate on the west sample registers, opened by ``smp_valid``, clocked
       them later than the mean arrival that the sample ports' budget counts
       from. Hold repair put 63 buffers on the sample inputs, and the routed
       top stood at 61.0% utilization, over the floorplan check's window of
       51 to 61%.
     - minor
     - The west registers load in every cycle as in 1.0; the spine registers
       keep their gates. 60.8%.
     - ``make check-floorplan-layout``, run signoff-06.
   * - CG-14
     - The placer put the divider of ``axi_clk`` 265 um from the ``clk``
       pin, whose net clocks it directly, and its clock pin read 173 ps of
       slew at the typical corner against sign-off's 150 ps. Moving the
       divider to the pin made the AXI tree 0.27 ns later (flat skew 0.595
       ns).
     - minor
     - A buffer beside the pin drives the divider's branch of the pin's net.
     - Sign-off's clocks check, run signoff-06.
