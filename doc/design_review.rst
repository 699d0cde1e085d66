Design review
=============

The plan was reviewed against the customer's requirements before design
work, by readings that worked concrete cases through it: ordinary operation,
limits with errors and mode changes, and budgets. A second reading of the
plan added the rows PR-1 to PR-5, and the closure of the layouts added PR-6
to PR-8. The clock gating of release 1.1 was reviewed as a plan, from the
requirements and the specification alone, with the faults sought at enables,
resets and mode changes (rows CG-1 to CG-8), and its layout added CG-9 to
CG-14. The memory test of release 1.3 was reviewed the same way from its
plan, before any RTL, with the faults sought in its pipeline, gates, resets
and host accesses, and rows MB-1 to MB-16 give the fixes now in
*Albertite-TRG specification*, section Memory test, and *Albertite-TRG
interface*, section Memory test registers. The metal-only change of
release 1.4 (``TRIGGERED`` and ``REVISION``) was reviewed from its plan,
the specification's new text, the RTL patch and the ECO script, while the
ECO's first layouts were being tried and before its signed-off build, with
the faults sought in the flag's cycles, the reset and clock crossings into
the read data, scan and the long wire (rows MC-1 to MC-7). No row asked
for a change of the layout; the fixes are in the specification. Release
2.0's reset plan was reviewed from the customer's requirements and the
plan's text alone (the specification's sections on clocks and resets, clock
gating and the memory test, and the interface's on registers, transfers and
resets), with the faults sought at every edge of both resets, in the three
modes and during the memory test (rows RR-1 to RR-14). The plan reviewed
gave each group of units a copy of its synchronizer's second stage. The
build has no copies. A first stage that feeds several second stages is no
synchronizer, since the second stages can resolve a metastable value
differently, and sign-off's crossings check fails it. Each synchronizer
keeps one second stage, which drives one scan bypass multiplexer for each
group (eleven core groups and three AXI groups), each on a net of its own.
The failing cases of rows RR-1 to RR-14 are given as found in the plan, and
their fixes and runs are those of the build. The review ran after the
RTL's first form (the copies) had been written and laid out once, not
before any RTL; its rows led to no change of the RTL, and to the changes
of the plan's text that the rows give.

Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. "Bench" names a run of
the top-level testbench by its plusargs, "reset bench" a case of the reset
testbench, which sign-off runs on the RTL and both netlists at ``+rate=1``
and ``+rate=3`` with ``rst_n`` sampled low at 12 ``clk`` edges and
``s_axi_aresetn`` at 5 ``axi_clk`` edges, "memory bench" a case of the
memory test's testbench as ``make check-mbist`` runs it on the RTL and both
netlists, and "model" a unit test of the reference model.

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
     - The register file takes the AXI reset from its group's net, and the
       paths through the preset of *settings written* and the clears of the
       settings into the copies' gates and data pins are in class (b) of
       *Albertite-TRG specification*, section Paths through clear arcs, with
       one ``clk`` period from the slave edge (RR-7). The layout times them.
       Until release 1.4 the paths stayed untimed and were listed as open,
       since the settings reached the copies through the same kind of arc as
       in 1.0.
     - Closed in release 2.0: ``make check-clear-arcs`` on the current layout,
       where these paths are class (b) and met (every class (b) path has
       +0.091 ns or more of slow setup and +0.440 ns or more of fast hold);
       reset bench ``+case=axi_reset_settings``; ``make check-compare`` (AXI
       resets at random times).
   * - CG-6
     - After shift mode without a reset, 1.0's copies followed the register
       file within a cycle, and 1.1's keep their scan data until a write.
     - minor
     - The specification requires both resets after shift mode; every
       register holds scan data then, the register file included.
     - ``make check-shift-exit`` on the final netlists of both levels. After
       640 shift cycles of random scan data and an exit with both resets,
       every output matches that of a copy after a normal power-up at
       every ``clk`` edge, through register reads, samples, the traffic
       case's settings and record reads (seeds 1 and 2, the second with the
       reset synchronizers' stages loaded high). Exits with no reset and with
       the AXI reset alone must differ, and ``make check-shift-exit-bad``
       requires the core reset alone to fail the comparison.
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
   * - MB-1
     - The plan compared "each read", but no flag told a read from a write
       down the pipeline, and the result's element field even allowed
       element 0, which only writes. The wrapper keeps ``A_REN`` low on a
       write, so ``A_DOUT`` holds the previous read's word. Compared at
       every operation, each write of "1" in element 1 follows a read of "0"
       and differs in all 64 bits of a fault-free SRAM.
     - serious
     - A read flag travels with each operation and only reads are compared.
       The element of a failure is 1 to 5.
     - Memory bench ``+case=clean`` (records written and read before the
       test, no failure in any SRAM) and the first failures of every fault
       case, all in elements 1 to 5.
   * - MB-2
     - The test read through the record writer's capture register, whose
       gate opens only for a host read, and host reads are refused while
       the test runs. The register would keep the record read last before
       the test, so the first read of a fault-free SRAM ("0" at address 0
       in solid element 1) fails in every bit where that record holds a 1.
     - serious
     - The test opens the capture register's gate for its own reads. The
       register's input stays straight from ``A_DOUT``, with no
       multiplexer.
     - Memory bench ``+case=clean``, which reads a record of channel 0 just
       before the test and expects no failure; the first failure and bit
       count of every fault case.
   * - MB-3
     - The specification compared a read in the cycle after its capture and
       kept its tags for two cycles, while the interface set the results at
       W+5126, three edges after the last read was sampled at W+5123. At the
       interface's edge the tags have moved on by one operation, so a
       failure found at address 255 of solid element 5 (operation 2559)
       would be reported at address 0 of the checkerboard's element 0. At
       the specification's edge one cycle holds a 64-bit compare, the count
       of 64 bits and the first-failure load.
     - serious
     - A compare register takes the read flag, the mismatch and the
       differing bits counted in two halves of 32, and the result registers
       add the halves one edge later. The expected values travel two stages
       behind the operation, and the address, element, background and read
       flag three.
     - Memory bench ``+case=last`` (first failures at operations 2559 and
       5119, reported at address 255 of element 5 in each background) and
       ``+case=multi`` (37 and 26 differing bits, across both halves); model
       test ``test_last_reads``.
   * - MB-4
     - The controller sent each wrapper a 64-bit write word and kept a 64-bit
       expected word for each read for two cycles, so 64 write data nets
       ran to the four wrappers and 128 flops fed the four comparators,
       though every word of the test repeats one even and one odd bit.
     - minor
     - The controller sends each wrapper two data bits, the even and the odd
       value, and each wrapper and comparator widens them to 64.
     - Memory bench, every case, which reads both words of every slot of
       the four rings back against the model after the test; faults at
       bits 0, 5, 17, 40 and 63 found with their bit counts.
   * - MB-5
     - ``DONE`` was set and ``BUSY`` cleared at W+5126, and the ``axi_clk``
       edges fall on W+2n. A status read registered at W+5126 would return
       ``DONE`` in a zero-delay simulation and ``BUSY`` on silicon, where the
       register file's hold check makes it take the old value.
     - minor
     - ``DONE`` is set and ``BUSY`` cleared at W+5127, one edge after the
       last results and between two ``axi_clk`` edges. The first status
       read that returns ``DONE`` is registered at W+5128.
     - Memory bench ``+case=last`` (status reads registered at W+5118,
       W+5126 and W+5134, and at W+5128 in its second test) and
       ``+case=sa1`` (W+5124 and W+5132), each against its edge's value;
       model tests ``test_stages`` and ``test_register_reads``. The bench
       runs without delays, so the silicon side rests on the hold timing.
   * - MB-6
     - ``FAIL`` and the results were "valid with ``DONE``" but could be read
       while the test ran. A first failure loads at W+7+k, an ``axi_clk``
       edge for every odd operation k (W+2566 for SRAM 1's coupling fault
       in ``+case=last``), so a read registered there saw the new value in
       simulation and the old one on silicon, and a host that read early
       saw a partial result.
     - minor
     - While ``DONE`` is 0 the register file reads ``FAIL`` and the results
       as 0.
     - Memory bench, every case, whose status and result reads during the
       test expect ``BUSY`` alone and 0; ``+case=last``, where SRAM 3's
       result loads at W+5126 and the status read registered there shows
       ``BUSY`` alone; model test ``test_register_reads``.
   * - MB-7
     - The controller's gates were to open "from the start to ``DONE``",
       with no enable given. Taken as ``BUSY``, the enable is low before
       W+3, the edge that had to set ``BUSY`` and load operation 0, so that
       edge never reaches the controller and no test starts. Nothing tied
       the gate's closing to the last read's compare either.
     - serious
     - The sequencer, the pipeline, ``BUSY`` and ``DONE`` sit behind one
       gate, enabled by the start register, the running state or the core
       reset. It passes every edge from W+2 to W+5127, and the pipeline is
       empty when it closes.
     - Memory bench ``+case=clean`` (operation 0 writes over a record in
       slot 0 of channel 0, and no SRAM fails) and ``+case=last`` (the last
       read's failure loads at W+5126 and ``DONE`` reads 1 from W+5128).
   * - MB-8
     - The result registers loaded "on a start", and a second start while a
       test runs was to be ignored. In ``+case=sa0`` the stuck-at-0 of SRAM
       0 first fails in solid element 2, and a second start soon after
       would clear the result, so the next failing read, in element 4,
       would take its place. No edge said up to when a start counts as
       "while it runs".
     - serious
     - The result gates open only on an accepted start, on a first failure
       or in the core reset. A start that reaches the start register while
       ``BUSY`` is 1, at an edge up to W+5127, is ignored, and a later one
       starts a new test.
     - Memory bench ``+case=sa0`` (second starts after the first failure
       and at W+5124 leave 0x80020125), ``+case=multi``, ``+case=tf`` and
       ``+case=cfw`` (starts at W+5120, W+5122 and W+5126 ignored) and
       ``+case=sa1`` (a start at W+5128 begins a new test); model test
       ``test_second_start_window``.
   * - MB-9
     - From W+3 the record writers were to "hold" their ring pointers and
       wrapped flags at 0, but the pointer sits behind a gate that opens
       only for a record write, and nothing said which wins when a record
       write falls on the edge where the hold begins. A ring with
       ``REC_PTR`` 17 and no burst during the test would still read 17
       after it, with slot 16 holding the checkerboard word.
     - serious
     - At every edge at which ``BUSY`` is 1, the writers drop a pending
       record and load 0 into their ring pointers and wrapped flags, ahead
       of any record write. A record written before W+2 may be overwritten
       by the test.
     - Memory bench ``+case=records`` (burst ends at W+1 to W+4 of one test
       and at W+5125 to W+5128 of another; after the second only channel
       3's record, taken at W+5128, is written) and ``+case=clean`` (rings
       that held records read ``REC_PTR`` 0 after the test); model test
       ``test_record_window``.
   * - MB-10
     - Record reads were refused from the start's response until "a status
       read can return ``DONE``", counted from the read's handshake. A read
       handshaken at W+5124 has its response registered at W+5126, the edge
       of MB-5, and the slave decides when it registers the response. A
       write to a record window during the test had no outcome.
     - minor
     - The slave decides a record read on the ``BUSY`` value of the edge
       that registers its response, which a status read registered there
       returns, so a response registered at W+5128 or later is served. A
       write to a record window is ignored with OKAY, as at any time. The
       high word latch sits in the slave, and the test leaves it as it was.
     - Memory bench ``+case=clean`` (refused up to the read handshaken at
       W+5124; the high word latched before the test read after it),
       ``+case=cf``, ``+case=multi``, ``+case=tf`` and ``+case=adf``
       (served from handshakes at W+5126, W+5128, W+5130 and W+5132); the
       record writer's assertion that no host read reaches it during the
       test; model test ``test_record_read_window``. Memory bench
       ``+case=writes`` (record window writes from the start to W+5134,
       each answered OKAY, and the result and rings of ``+case=cf`` after
       the test), and ``make check-mbist-writes-bad``, where writes that
       reach SRAM 1 must fail it.
   * - MB-11
     - The host polled until ``DONE`` read 1. A core reset in mid-test
       clears ``DONE`` until the next test, and one that begins just after
       the start's handshake cancels the start while the write can still
       answer OKAY, so in both cases the host polls forever.
     - serious
     - The host polls until ``BUSY`` reads 0. ``DONE`` 1 then means the test
       ended, and ``DONE`` 0 that a core reset ended or cancelled it. A core
       reset between the handshake and W+2 cancels the start
       (*Albertite-TRG interface*, section Memory test registers).
     - Memory bench ``+case=resets`` (starts with the core in reset from W,
       W+1, W+2 and W+3, each followed by ``MBIST_STATUS`` 0, and a core
       reset from W+5126, one edge before ``DONE``) and ``+case=tf`` (core
       resets from W+460 and W+561). The bench polls ``BUSY`` as the host
       does.
   * - MB-12
     - A core reset was to end the test at once, with the SRAMs holding
       what it had written. The clear reaches the SRAM pins through the
       multiplexer at the first edge in reset with no setup time, so the
       operation sampled there is not defined. A core reset from W+561
       meets the write of "1" to address 150.
     - minor
     - The operations that the SRAMs sampled before the first edge in reset
       are done and none after, and the word accessed at that edge is not
       defined.
     - Memory bench ``+case=tf`` (after core resets from W+460 and W+561,
       every slot of the four rings but addresses 100 and 150 read back
       against the model); model test ``test_interrupted``.
   * - MB-13
     - The start was to cross "as the commit does", and an AXI reset that
       begins by W+5 cancels a commit. By that rule an AXI reset just after
       the start's handshake could cancel the test as well as drop the
       write's response, while the table said an AXI reset leaves a test
       running, and the host had no way to tell.
     - minor
     - The strobe goes into a start register in the core reset domain at
       W+1, so an AXI reset never cancels a start whose handshake has
       completed. It drops the write's response if it begins before the
       response.
     - Memory bench ``+case=resets`` (AXI resets sampled at W-2, where
       nothing starts, and at W and W+2, where the test runs) and
       ``+case=adf`` (an AXI reset in mid-test, after which the test ends
       as usual).
   * - MB-14
     - The plan let the SRAMs see whatever accesses the shifted states
       make. With random scan data the flops that drive the enables,
       address and data take new bits at every shift edge, so the SRAMs
       would be read and written at random addresses through the shift. That
       overwrites records the host has not read and adds the accesses'
       current to the shift current.
     - minor
     - ``A_MEN`` of every SRAM is low while ``scan_en`` is high.
     - ``make check-scan``, which fails where any SRAM's ``A_MEN`` is not
       0 at an edge of its clock during the flush of the routed netlists,
       and ``make check-scan-sram-bad``, where one ``A_MEN`` tied to a
       chain's scan output must fail it.
   * - MB-15
     - The interface started functional use after shift with a core reset
       alone, which leaves the register file with its scan data, against
       *Albertite-TRG specification*, section Clock gating and power
       (CG-6).
     - minor
     - Functional use after shift starts with both resets, which clear the
       controller (*Albertite-TRG interface*, section Memory test
       registers).
     - ``make check-shift-exit`` (exits with both resets match a normal
       power-up, with the AXI reset alone they differ) and
       ``make check-shift-exit-bad`` (the core reset alone must fail).
   * - MB-16
     - The plan claimed address faults where an address reaches no word,
       coupling between any cells of different words and between
       neighbouring bits of a word, and the checkerboard word in every slot
       after a test. No fault model said what a read of no word returns, a
       coupling within a word shows only where it acts after the word's own
       write, the 2:1 column multiplexer puts logical neighbours apart in
       the array, and a stuck-at-1 at bit 0 of address 4 leaves that slot at
       0xAAAA_AAAA_AAAA_AAAB.
     - minor
     - The test finds stuck-at and transition faults, two addresses decoded
       as one, and coupling between a cell and the same bit of the next
       word. The checkerboard adds coupling within a word, in logical order,
       where the aggressor acts after the word is written. Only fault-free
       SRAMs are left with the checkerboard word. BIST writes keep
       ``A_REN`` low.
     - Model tests ``test_stuck_at`` to ``test_coupling_within_a_word`` and
       ``test_stuck_cells_after_the_test``; memory bench ``+case=sa0``,
       ``sa1``, ``tf``, ``adf``, ``cf``, ``cfw`` (found only by the
       checkerboard) and ``multi``, each reading its rings back against the
       model; ``make check-sram-model`` (the bench's SRAM model against the
       kit's). The memory bench checks ``A_REN`` low on every SRAM write in
       every case, on the RTL and both netlists, and
       ``make check-mbist-read-enable-bad``, where the test raises
       ``A_REN`` on its writes, must fail it.
   * - MC-1
     - A core reset clears ``TRIGGERED`` through its clear pin, and the
       read data register on ``axi_clk`` sees the change through the clear
       arc, which neither sign-off nor the flow times. With clear arcs
       timed (a probe in sta on the ECO's netlist and extraction, slow
       corner) the path from the core reset synchronizer misses by 2.01 ns,
       and by 0.65 to 1.17 ns for ``ARMED`` in release 1.3. A status read
       registered at T+2 after ``rst_n`` was sampled low at T can catch
       either value, and the register can go metastable there.
     - minor
     - The trigger takes the core reset from its group's net. The paths
       through the clears of ``ARMED`` and ``TRIGGERED`` to the read data
       register are kept out of class (c) and must meet class (b), so a status
       read executed at T+2 or T+3 returns both flags 0 (*Albertite-TRG
       interface*, section Transfers across a reset). Release 1.4 changed
       metal alone and let that one read return either value, with the probe's
       figures neither simulated nor timed by any run.
     - Closed in release 2.0: ``make check-clear-arcs`` on the current layout
       times both paths and finds them met, ``ARMED`` +0.313 ns and
       ``TRIGGERED`` +0.447 ns of slow setup, with no class (b) path under
       +0.440 ns of fast hold. The layout sets these paths false with the rest
       of the read data, so the check alone times them. Reset bench
       ``+case=core_reset_status``, with ``STATUS`` reads executed at every
       ``clk`` edge from T-4 to T+8 in three flag states, at both phases of
       the divider.
   * - MC-2
     - With an arm edge taken at the strobe's own edge, ``ARMED`` and
       ``TRIGGERED`` both read 1 while the trigger waits armed, and with one
       taken during the wait both read 0 for up to nine cycles, so the pair
       alone does not say which.
     - minor
     - The flag keeps its rule (set by the strobe, cleared by the next arm
       edge taken, the strobe winning at its own edge), and the
       specification gives the meaning of each of the four pairs for
       software.
     - Bench cases of release 1.4 with the arm edge at the strobe's edge
       and during the wait, at full rate and one cycle in three; ``make
       check-compare`` (arm edges at strobe edges and in the wait, counted,
       and ``arm_wins`` as a bad input).
   * - MC-3
     - A status read registered at the ``axi_clk`` edge that is also the
       ``clk`` edge of the strobe could be read to return either value.
     - minor
     - The interface states that the read sees the flags as the earlier
       edges left them, and that a zero-delay simulation shows the new
       value there.
     - ``make check-compare`` counts such reads (up to one a seed) and
       follows the simulator there. No run checks the silicon order.
   * - MC-4
     - After ``rst_n`` is sampled low at T, one status read returns the
       flags cleared while ``CORE_RESET`` still reads 0, and the interface
       did not say which read.
     - minor
     - The interface gives that read by edge, for both phases of the
       divider.
     - Bench ``+case=core_reset`` runs of release 1.4 read STATUS during
       the reset; no run reads at every edge from T to T+6.
   * - MC-5
     - The specification claimed that the flag does not depend on the valid
       pattern, which fails for an arm edge at a fixed cycle.
     - minor
     - Reworded: the flag follows the order in clock cycles of strobes,
       arm edges and core resets.
     - The bench places arm edges relative to the strobe, so its cases run
       alike at both rates.
   * - MC-6
     - A driver written to release 1.3's documents, which checks
       ``ID[31:4]``, no longer finds the block.
     - minor
     - The interface names ``ID[31:16]`` as the block's identity and
       ``[7:4]`` as the revision.
     - Bench ID reads of release 1.4 (0x5447_0018).
   * - MC-7
     - Found outside the change, in release 1.3's logic: a core reset that
       begins while a record read's done flag rises reaches the AXI slave
       through clear arcs. With them timed (same probe) the slave's state
       misses by 0.11 to 0.38 ns and ``s_axi_rvalid`` by 1.52 ns at the slow
       corner, so the state can take "not done" while ``rvalid`` takes
       "done", and the slave can answer one read twice.
     - serious
     - Each record writer takes the core reset from its spine channel's group
       net, and the paths from the done flags through their clears into the
       slave's state and ``s_axi_rvalid`` are in class (b), so every register
       of the slave takes the same value of a done flag at one edge. The
       interface's record read row gives the outcome at each edge. Release 1.4
       changed metal alone and listed the fault, neither simulated nor timed,
       for the next base-layer revision.
     - Closed in release 2.0: the layout times these paths as class (b), and
       ``make check-clear-arcs`` finds them met at slow setup and fast hold on
       the current layout. Release 1.4's top, its bad input, fails on them
       (``state_q`` -0.290 ns and ``s_axi_rvalid`` -1.415 ns from the clear
       arc of ``read_done``, ``make check-clear-arcs-bad``). Reset bench
       ``+case=core_reset_record``, with the core reset sampled at every
       ``clk`` edge from H-6 to H+8 of a record read (15 offsets, both phases)
       and one response to each read.

The rows of the review of release 2.0's reset plan follow. Edges carry the
interface's names. A slave edge is named by the ``clk`` edge that it
follows, while TA+1 and RA+3 count ``axi_clk`` edges, as *Albertite-TRG
interface*, section Transfers across a reset, says.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - A core reset sampled low at T alone (R = T+1), with a slave edge at
       T+1. The divider restarts at R+2, so the next slave edge is T+4. The
       AXI side's register samples the synchronized reset at T+1, before the
       copies fall, and at T+4, after they rose at T+2, so it never sees the
       reset, and C is T+4 where the interface says T+2 or T+3. A commit
       handshaken at W = T-3 is cancelled in the core (T <= W+4), but the
       slave ends a pending core access only on the acknowledge or on "core
       in reset", so the write can stay unanswered with ``awready`` and
       ``wready`` low.
     - serious
     - ``rst_n`` must be sampled low at three ``clk`` edges at least (T, T+1
       and T+2), so that a slave edge falls inside the core's reset at both
       phases of the divider. A shorter pulse is outside the specification
       (*Albertite-TRG interface*, section Resets), which says that a pending
       commit or record read can then stay unanswered. The logic is unchanged.
     - Open, as a documented limit. No run applies a core reset of fewer than
       three edges with a transfer pending, and none shows what the AXI side
       makes of one. The reset bench holds ``rst_n`` low for 12 ``clk`` edges.
       Bench ``+case=core_reset`` still applies pulses of one and two edges
       with no transfer pending and checks the core's outputs after them,
       below the new minimum.
   * - RR-2
     - The plan says when core accesses begin to answer SLVERR (H >= C+2)
       but not when they stop, and the ``STATUS`` row gives ``ARMED`` and
       ``TRIGGERED`` as 0 for every E >= T+2. Read as written, a
       ``REC_PTR`` read handshaken long after R answers SLVERR, and
       ``ARMED`` reads 0 after an arm edge taken at R+3. The access in the
       first cycle after a reset ends, which the requirements ask to test,
       has no expected outcome. Nor has a high word read as the first
       handshake after an AXI reset, since the latch sits in the slave and
       no text says whether the reset clears it.
     - serious
     - The divider is held low at R+2, so the slave's edges after the release
       fall at R+3, R+5 and on at both phases, and the AXI side's register
       takes ``core_ready``, which rises at R+2, at R+3. ``CORE_RESET`` reads
       1 in reads executed from C+2 to R+3 and 0 from R+5 on. A *core* access
       answers SLVERR if its handshake completes from C+2 to R+3, and is
       served from R+5 on. ``ARMED`` and ``TRIGGERED`` read 0 for
       T+2 <= E <= R+3 and follow the trigger from R+5. The AXI reset clears
       the high word latch, which sits in the slave, so a high word read
       before the first low word read after an AXI reset returns 0 with OKAY.
       The interface gives these in sections Resets and Transfers across a
       reset.
     - Open in part. The reset bench's ``+case=core_reset_status`` reads
       ``STATUS`` and ``REC_PTR`` after the release only from R+16 on, and
       ``+case=core_reset_record`` reads the high word and the record again
       from then on, so no run reads at R+3 or R+5. Bench ``+case=core_reset``
       sends commits back to back across the release and requires SLVERR for
       handshakes up to R+1 and OKAY from R+7, which leaves R+3 and R+5
       unchecked. No run reads a high word first after an AXI reset, since
       ``+case=axi_reset_settings`` reads a record low word first. Closed in
       release 2.1 for R+3, R+5 and RA+3: the power-up bench's
       ``+case=first_access`` reads ``ID``, ``STATUS``, a channel setting, a
       record's low and high word and ``REC_PTR``, writes a setting and
       commits with each handshake at the first edge the interface allows,
       after a core reset, an AXI reset and both, and ``+case=axi_record``
       reads a high word at RA+3 before any low word.
   * - RR-3
     - Rows of *Transfers across a reset* are worded as a zero-delay
       simulation shows them, where a slave edge takes a value that ``clk``
       changes at that edge, while silicon takes the old value there, as
       the status read row of *Transfers and where requests meet* says.
       With an arm edge taken at T+1 and a status read executed at E = T+1,
       the row gives ``ARMED`` 1 and silicon returns 0. With a slave edge at
       T and a record read's done given at T, the simulation completes the
       read OKAY at T, but silicon first looks again at T+2, after the clear,
       and answers SLVERR, although the row loses only a done given at T+1
       or later. If the AXI side's register samples a copy, as the plan
       says, a simulation with a slave edge at T+1 reads ``CORE_RESET`` 1
       from T+3, where the row gives C+2 = T+5. The closing claim that a
       zero-delay simulation shows every row as given fails in these cases.
     - minor
     - Adopted as a note that closes the interface's section Transfers across
       a reset. The rows are given in zero-delay order, in which a slave edge
       takes a value that ``clk`` changes at that edge, and silicon takes the
       old value there, as section Transfers and where requests meet says for
       status reads. The note lists the two cases of this row that remain:
       ``ARMED`` or ``TRIGGERED`` changed at E itself (an arm edge taken at
       E = T+1), and a record read's done given at a slave edge (given at T,
       the simulation answers OKAY at T and silicon SLVERR at C+2). The third
       case does not arise, because the AXI side's register samples
       ``core_ready`` and a simulation finds C where the interface gives it.
     - Open: no run simulates silicon's order, and the reset bench follows the
       simulator in the listed cases. Silicon's order rests on hold timing,
       that is sign-off's slack check (worst hold +0.051 ns) for the flags and
       done paths, and ``make check-clear-arcs`` for the clears (no path under
       +0.440 ns of fast hold outside class a). The reset bench's
       ``+case=core_reset_status`` finds C as given at both phases.
   * - RR-4
     - *Transfers across a reset* names slave edges by their ``clk`` edges,
       two apart, but keeps TA+1 and RA+3 of the Resets table, which count
       ``axi_clk`` edges, and the specification's bullets mix both. Read in
       ``clk`` edges, a write executed at E = TA+2 is dropped, and read in
       ``axi_clk`` edges it lands and is replaced. The commit rows disagree
       too. The Resets table cancels a commit for a core reset that begins
       at or before W+6, with the core in reset from T+1, which includes
       T = W+5, and the new row says T <= W+4. At T = W+5 the copies fall
       after W+6, the tiles load at W+6, and the reset clears the commit
       acknowledge before the slave takes it at W+8, so the write answers
       SLVERR for a set that has loaded.
     - minor
     - The commit row of *Transfers across a reset* now agrees with section
       Resets: a core reset that begins at or before W+6, that is one sampled
       at T <= W+5, cancels the commit with SLVERR. The edge names stay. A
       slave edge is named by its ``clk`` edge, and TA+1 and RA+3 count
       ``axi_clk`` edges, as the section's first paragraph now says.
     - Bench ``+case=core_reset`` samples ``rst_n`` low at W+5 with a commit
       pending and requires SLVERR. Closed in release 2.1: the power-up
       bench's ``+case=commit`` sweeps the core reset's T over W to W+8 and
       the AXI reset's first low sample over W-1 to W+9, at full rate and
       one cycle in three, and sees which set the tiles hold through a burst
       that only the new coefficients detect.
   * - RR-5
     - The specification opens the settings-copy and average gates for the
       two ``clk`` edges after an AXI reset's edge, the interface's settings
       row repeats it, and section Groups still ends by calling these paths
       untimed. The register file's copy holds *settings written* at 1
       through its preset for the whole reset, and the flag takes its
       function again only at the slave edge after the copy rises. With
       ``s_axi_aresetn`` low at one slave edge TA (RA = TA+2) the flag is 1
       from TA+2 to RA+4, so the gates pass the four ``clk`` edges TA+3 to
       TA+6, and a reset held for 1 ms opens them at every edge of it.
     - minor
     - Done in the specification, section Clock gates and the resets: the
       settings-copy and average gates pass every ``clk`` edge while *settings
       written* is held at 1, from the edge after TA+1 until the first
       ``axi_clk`` cycle after the release, and load the settings' reset
       values there. Section Groups and the interface's settings row say the
       same, and the paths through the preset and the clears are class (b).
     - Reset bench ``+case=axi_reset_settings`` (18 offsets, ``TRK_FRAC`` and
       ``WIDTH``): after the release every setting reads its reset value,
       ``THRESH`` reads the value of the reset settings, and a short burst
       qualifies with the width bounds that the core holds. ``make
       check-clear-arcs`` (class b met). Open: no run checks the copies at
       each ``clk`` edge of the reset, and none applies an AXI reset of one
       slave edge.
   * - RR-6
     - The rule is checked on sign-off's netlist alone. The flow times
       neither setup nor hold through clear and preset arcs, so its repair
       cannot meet a class (b) path, and a miss that the check finds has no
       step that mends it. Hold is now the likelier miss, since each copy
       sits by its group. The memory test's copy clears ``BUSY`` after T+1,
       and ``BUSY`` switches the multiplexers in front of every SRAM pin a
       few hundred picoseconds later, while the SRAMs sample at that same
       edge. A status read executed at E = T+1 needs the cleared flags to
       reach the read data register after its ``axi_clk`` edge, which can
       trail the copy's ``clk`` edge by up to the 0.6 ns skew limit.
     - serious
     - Done. The layout times every path through a clear or preset arc
       (OpenSTA's ``sta_preset_clear_arcs_enabled``) in its timing and repair,
       with the class (a) paths and the class (c) endpoints set false, so that
       repair meets class (b) before sign-off. The paths from ``ARMED`` and
       ``TRIGGERED`` into the read data are set false there with the rest of
       the read data and left to the check (MC-1).
     - ``make check-clear-arcs`` on the current layout, with sign-off's
       netlist and extraction and the tiles flat: CLEAR-ARCS PASS. At slow
       setup class (a) holds 20,016 endpoints (19,874 registers and 142 clock
       gates), class (b) 1,492 endpoints, all met, worst +0.091 ns, and class
       (c) 86 endpoints, with none in no class. At fast hold no path outside
       class (a) is under +0.440 ns. Two tile paths, from a tile's
       ``frac_end`` through its clear to a record writer's write-gate enable,
       read -1.161 and -0.447 ns and are class (a), since that gate clocks
       only registers of the core reset. The check's bad inputs, release 1.4's
       top and a list that puts ``s_axi_rvalid`` in class (c), must fail
       (``make check-clear-arcs-bad``). Sign-off of the layout reads +0.169 ns
       of setup and +0.051 ns of hold.
   * - RR-7
     - Rule (b) times a path "as a one-cycle path of its launching clock",
       and the plan says that every path from a clear into another domain
       or a port has most of a ``clk`` cycle left. Two kinds of path break
       both. A path from an AXI copy into ``clk`` registers launches at a
       slave edge and is taken at the next ``clk`` edge, 7.111 ns later,
       not 14.222 ns, so the preset of *settings written* after TA+2 must
       reach the gates by TA+3. A path into a timebase port has 7.111 -
       4.62 - 0.21 = 2.28 ns after the port registers' mean arrival for the
       copy's clock-to-output, its tree, the clear arc and the output path.
       A strobe raised at T+1 is also cut by the clear to a pulse of about
       that delay at ``trig_strobe``, which the interface does not mention.
     - minor
     - Rule (b) now says that the timer takes the next edge of the capturing
       clock, so a path from ``axi_clk`` into ``clk`` has one ``clk`` period.
       The interface says that a ``trig_strobe`` or ``trig_frac_valid`` pulse
       raised at T+1 is cut short by the clear, and that the timebase samples
       it low at T+2. The trigger's port paths through its clears are class
       (b).
     - ``make check-clear-arcs`` with the ports' delays of the functional
       constraints finds these paths met at the slow corner, worst +0.091 ns
       at ``trig_index[13]``, with ``trig_strobe`` at +0.263 ns and
       ``trig_frac_valid`` at +0.183 ns. Open in simulation: the reset bench
       and the top-level bench keep strobes away from their core resets, so
       timing alone covers the cut pulse.
   * - RR-8
     - Release 1.4's tree put up to 4 ns between the synchronizer's edge and
       its clear pins, so recovery was the tight side and removal was met
       by far. Each copy now reaches its loads after its own clock-to-output
       and a short tree, some 0.3 ns at the fast corner, while the registers
       of a gated group are clocked after their gate. A load whose clock
       trails the copy's by more than that, less its removal time, can leave
       reset at R+1 instead of R+2. The top's timing sees a tile's
       ``rst_n`` only through the tile's model, and the tile was signed off
       with ``rst_n`` arriving from 0 to 60% of a period after its clock, so
       a tile's copy clocked earlier than the tile's clock pin can release
       the tile before the window that the tile's sign-off checked.
     - minor
     - No change. Sign-off's recovery and removal check at the top times the
       tiles' ``rst_n`` pins, through the tile's timing view, and every
       register of the top against the one second stage of each synchronizer.
     - Sign-off's recovery and removal checks at both levels.
   * - RR-9
     - The plan takes all copies of a synchronizer to change at the same
       edge because they sample the first stage at the same edge. If
       ``rst_n`` rises in the first stage's aperture at R and the stage
       settles late in the cycle, copies that its net reaches at different
       times can take different values at R+1. The copies sit by their
       groups across the 2124 um die, so the net to the trigger's copy is
       far longer than to the west group's. The trigger then leaves reset
       one edge after the rest, and a ``trig_arm`` pulse sampled at R+2
       alone, which the interface counts, is lost. The plan gives neither
       the net's delay nor the time left to settle.
     - minor
     - Closed by the build, which has no copies. Each synchronizer keeps one
       second stage, so its first stage feeds one flip-flop and nothing else,
       and the second stage drives one scan bypass multiplexer for each group
       (11 core groups, 3 AXI groups), each on a net of its own. Every group
       sees its reset change at the same edge.
     - Sign-off's crossings check on the final netlist, which fails a first
       stage that feeds several second stages. The layout's setup of the
       clear-arc timing stops unless each synchronizer has exactly one second
       stage.
   * - RR-10
     - The memory test's row for ``rst_n`` low in mid-test still says that
       the word accessed at T+1 is not defined, since the clear reaches the
       SRAM pins with no setup time, and MB-12 leaves addresses 100 and 150
       out of the read-back. Under class (b) the path from the memory
       test's copy through ``BUSY`` and the multiplexers to the SRAM pins
       meets hold at T+1 and setup at T+2. The operation sampled at T+1,
       which the controller placed at T, is then done, and from T+2 the
       SRAMs see the record writers' cleared ports. A core reset from W+561
       writes "1" to address 150.
     - minor
     - The interface's row for ``rst_n`` low in mid-test now says that the
       operation that the SRAMs sample at T+1 completes and none after, since
       the paths from the memory test's clear through ``BUSY`` and the
       multiplexers to the SRAM pins are class (b) and met.
     - ``make check-clear-arcs``: the SRAM pins are class (b) endpoints, met
       with +0.362 ns at worst at slow setup and +0.447 ns at fast hold. Open:
       the memory bench (``+case=tf``, core resets from W+460 and W+561) still
       leaves addresses 100 and 150 out of its read-back, so no run checks the
       word accessed at T+1.
   * - RR-11
     - The memory test's table says that an AXI reset never cancels a start
       whose handshake has completed. With ``s_axi_aresetn`` sampled low at
       TA = W-2, the slave's ready outputs were registered high before W,
       so the host sees the handshake complete at W. The slave's copies fall
       after W and clear the start strobe before the start register samples
       it at W+1, so nothing starts, as memory bench ``+case=resets``
       expects (MB-13). The host has a completed handshake with neither a
       response nor a test.
     - minor
     - The interface's memory test table now says that an AXI reset sampled at
       W-2 cancels a start whose handshake the host saw complete at W, and
       drops its response, and that one sampled at W or later never cancels a
       start. A host that resets the AXI domain takes a start without a
       response as not made and reads ``MBIST_STATUS``.
     - ``make check-mbist``: memory bench ``+case=resets``, with AXI resets
       sampled at W-2 (the master sees its handshake, the AXI outputs stay low
       through the reset and no test starts), at W (the test runs and the
       response is dropped) and at W+2 (the response comes first and the test
       runs), and ``+case=adf`` with an AXI reset in mid-test. Not run: AXI
       resets sampled at W-4 or earlier, or from W+4 to the middle of the
       test, and reset lengths other than the bench's.
   * - RR-12
     - The new text relies on a capture mode in which the tester holds both
       resets high, but the mode table gives ``func`` and ``shift`` alone,
       the ``test_mode`` port is described as high in ``shift`` mode only,
       and ``shift`` gives no condition for the reset pins. Since the bypass
       multiplexers pass the pins in ``shift`` mode, ``rst_n`` low during a
       shift holds the core's registers cleared, and the chains unload
       zeros.
     - minor
     - The specification's mode table has three rows: ``func`` (``test_mode``
       0, ``scan_en`` 0), ``shift`` (1, 1) and ``capture`` (1, 0). In
       ``shift`` and ``capture`` mode ``clk`` runs at 40 ns, ``axi_clk`` is
       ``clk`` through the test clock mux, the reset synchronizers are
       bypassed, and both reset pins are held high. The interface's
       ``test_mode`` port and section Resets name both test modes.
     - ``make check-scan`` and ``make check-capture`` on the routed netlists
       of both levels, with both reset pins held high throughout.
   * - RR-13
     - The interface says that in ``shift`` mode the resets act at once and
       that functional use after shift starts with both resets, but not in
       which mode they are applied. Applied in ``shift`` mode and released
       before ``test_mode`` falls, they leave the fourteen copies with scan
       data, since the copies have no reset of their own. When
       ``test_mode`` falls each group's clear follows its copy. Groups whose
       copy holds 1 are released at that fall, with no recovery timing
       against ``clk``, and groups whose copy holds 0 enter reset there and
       leave it two ``clk`` edges later, so the groups start at different
       edges.
     - minor
     - With one second stage the case is release 1.4's: after shift both
       stages of each synchronizer hold scan data, and each group's clear
       follows the second stage when ``test_mode`` falls. The interface gives
       the exit: ``scan_en`` low, then ``test_mode`` low, then both reset pins
       low, ``rst_n`` for at least three ``clk`` edges, then both released in
       the power-up order, ``rst_n`` first.
     - ``make check-shift-exit`` on the final netlists of both levels. After
       640 shift cycles of random scan data (in one run with the
       synchronizers' stages loaded high) it lowers ``scan_en`` and
       ``test_mode`` and asserts both resets in one cycle, releases ``rst_n``
       after two ``clk`` edges and ``s_axi_aresetn`` six ``clk`` cycles later,
       and every output then matches a normal power-up. Exits with no reset
       and with the AXI reset alone must differ, and ``make
       check-shift-exit-bad`` requires the core reset alone to fail. Open: the
       exit as the interface gives it, with ``rst_n`` low for three edges, is
       not run, and the check's two-edge core reset is below that minimum.
   * - RR-14
     - In ``capture`` mode the bypass multiplexers pass the reset pins, so
       no scan flop observes a copy's output or the copy input of its
       multiplexer. A copy stuck at 1, which keeps its group out of reset in
       ``func`` mode, passes every scan pattern. Release 1.4 had one such
       net for each reset, and release 2.0 has fourteen.
     - minor
     - No change to the logic. Release 2.0 has one second stage for each
       synchronizer and fourteen bypass multiplexers, and no scan flop
       observes the multiplexers' ``A0`` inputs in ``capture`` mode. The
       specification says so, and that a functional reset after ``shift`` mode
       is what shows a stuck second stage or ``A0`` input. The project runs no
       ATPG.
     - Open: no run injects a fault on a second stage or an ``A0`` input.
       ``make check-shift-exit`` passes both through their functional path
       after shift on the final netlists, without a fault.

Release 2.1 changes the sample port after a core reset (*Albertite-TRG
specification*, section Clocks, resets and modes, and *Albertite-TRG
interface*, section Samples after a core reset). Its plan, the RTL change
in outline and the new text of both documents were reviewed before any RTL
was written, working concrete cases at every edge of both resets, at both
phases of ``axi_clk``, in the three modes and during the memory test, with
a small four-state simulation of release 2.0's RTL in which the bench held
``smp_valid`` low by the planned rule (rows PU-1 to PU-13). The plan
reviewed defined S as the first edge that samples ``s_axi_aresetn`` high
after its last low sample; the build defines it from R on, as row PU-1
gives. The fixes below are those of the build.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PU-1
     - The planned flag takes a pair at E once the pin has been sampled high
       at any edge from R to E-2, while the planned text defined S as the
       first high sample after the last low one. With the pin high at R and
       low from R+1 for eight edges, the logic takes R+2 and the text says
       R+11; read the same way, an AXI reset alone long after R would stop
       the port, against the text's next sentence.
     - serious
     - S is the first ``clk`` edge at or after R that samples
       ``s_axi_aresetn`` high, and a pair at E is taken if E >= R+2 and
       E >= S+2. The rows of section Resets and the specification's text say
       the same.
     - Power-up bench (``make check-powerup``, ``check-powerup-netlists``):
       ``+case=powerup`` with S from R+4 to R+14 and ``+case=resets`` with
       S from R-4 to R+12 at both phases, each trigger and record against
       the model; release 2.0's RTL and the RTL without the flag fail
       (``make check-powerup-bad``).
   * - PU-2
     - The power-up order was given three ways. In a four-state simulation
       the divider starts unknown and ``axi_clk`` starts at R+3, so with S at
       R or R+3 the AXI reset never acts and the settings, copies, averages
       and counters stay unknown; from S = R+4 every register is known.
     - serious
     - One power-up order, the integration notes': ``rst_n`` first and
       ``s_axi_aresetn`` after R+5. The row S <= R of the new table is for
       both resets in mid-traffic. The interface says that a four-state
       simulation needs the pin low at R+3, and that earlier releases are
       outside the power-up order.
     - Power-up bench in four states and two-state seeds on the RTL, from
       S = R+4. On the netlists in four states the runs fail on the memory
       test's start strobe while ``axi_clk`` is unknown (``make
       check-powerup-netlists-four-state``, a listed miss); the two-state
       runs pass.
   * - PU-3
     - ``ID``'s reset value was still given as 0x5447_0010 + NCOEF, stale
       since release 2.0. The model knows REVISION 0 to 2 only.
     - minor
     - ``ID`` is 0x5447_0030 + NCOEF (0x5447_0038 at NCOEF 8). The model
       has REVISION 3, and its cases are ``tests/cases/revision3``.
     - ``make check-cases`` (release 2.1's cases differ from release
       2.0's in ``ID[7:4]`` alone); the top's bench at ``+revision=3`` in
       sign-off on the RTL and both netlists.
   * - PU-4
     - After a power-up every output of the core runs S-R edges behind
       release 2.0: pairs presented from R+2 to S+1 are dropped and not
       counted, so sample index 0, ``trig_index`` and the records' start
       indices count from later, a ``THRESH`` read soon after the release
       can read 0 where release 2.0 read a threshold, and a system that
       holds ``s_axi_aresetn`` low gets no pair at all. ``make
       check-compare``, which presents valid pairs from time 0, would fail.
     - serious
     - The interface's section Samples after a core reset and the
       specification's section Numbering say that pairs before the first
       one taken are dropped and not counted. ``make check-compare``
       presents release 1.0 only the pairs that release 2.1 takes.
     - ``make check-compare`` with release 1.0 given the pairs that the
       port takes; given every pair it must differ (``make
       check-compare-bad``).
   * - PU-5
     - ``s_axi_aresetn`` carries an input delay of 7.1 ns against
       ``s_axi_aclk``, so a half-period bound from the pin to the new first
       stage would fail by 3.5 ns, and a hold exception from the pin would
       also drop the AXI synchronizer's hold check.
     - serious
     - Both exceptions name the new first stage's D pin alone: a maximum
       delay of 7.1 ns plus half a period and no hold check. The AXI
       synchronizer keeps the pin's budget.
     - Sign-off's timing (run signoff-11). The bound was first half a
       period past 7.1 ns, and sign-off, which counts the forwarded clock's
       2.4 ns latency into the launch, failed it by 0.625 ns; it is now one
       period (record albertite_trg-15).
   * - PU-6
     - Project scripts name the synchronizers: the routed ECO stage pads
       the first stages' shift-mode hold by a pattern, the shift-exit check
       finds exactly four stages, and the area report and the clear-arc
       flow hook list two synchronizers.
     - serious
     - The new instance is ``u_settings_reset_sync``, which the ECO stage's
       pattern takes in; the shift-exit check's generator counts six stages
       and loads the flag; the area report lists it.
     - The routed ECO stage pads the new first stage (three delay cells
       in layout ``a5f980af``); ``make check-shift-exit`` loads six stages;
       ``make report-area`` lists ``u_settings_reset_sync``.
   * - PU-7
     - In ``capture`` mode the tester holds ``s_axi_aresetn`` high, so no
       scan flop observes the new second stage, its ``A0`` input or the
       flag. A stuck flag gives back release 2.0's behaviour and passes
       every pattern.
     - minor
     - Stated in the specification beside RR-14. No ATPG is run.
     - Open, as RR-14: no run injects a fault on the flag or the new
       stages.
   * - PU-8
     - "Reset values from the clk edge after TA+1" mixed two edges: the
       settings that the channels read directly take their reset values
       after TA+2 and are used at TA+3, and the copies load at TA+3 and are
       used from TA+4.
     - minor
     - The interface's AXI reset row and the new table give both edges. The
       values are known, so the rule holds, as in release 2.0.
     - Reset bench ``+case=axi_reset_settings`` and power-up bench
       ``+case=resets`` (AXI reset alone at 4, 5 and 10 edges).
   * - PU-9
     - Text that the change makes stale: the clear pins sentence, the
       scan paragraph, the list of registers on the free-running clock,
       Numbering, the ``test_mode`` port, the shift exit.
     - minor
     - Each is updated in this release.
     - Read in full in this release's documents.
   * - PU-10
     - One pin feeds two synchronizers in two domains, and the AXI reset's
       action and the port's opening meet in the core. The crossings check
       does not judge reconvergence.
     - minor
     - The specification says that the power-up order, not the
       synchronizers, guarantees the rule: the AXI reset acts while the core
       is in reset and is released later.
     - Power-up bench ``+case=resets``, both resets in mid-traffic in
       both orders and at one edge, at both phases.
   * - PU-11
     - The new second stage, by the pin in the north strip, feeds the flag
       and the west input register's valid at the west edge, and the
       ``smp_valid`` input path, which is tight, gains a gate.
     - minor
     - The layout places them; the paths are timed.
     - Sign-off's timing and ``make check-clear-arcs`` (run
       signoff-11).
   * - PU-12
     - The four-state check of outputs after reset holds ``smp_valid`` low
       until both resets have acted and watches outputs only, so it cannot
       see the finding or its fix.
     - serious
     - The power-up runs present ``smp_valid`` from the first edge, in four
       states too.
     - Power-up bench, which presents ``smp_valid`` from the first
       ``clk`` edge in four states on the RTL.
   * - PU-13
     - Four-state against two-state start values.
     - none
     - No fault found: the new stages flush in two edges with the pin low,
       and the core reset sets the flag.
     - Power-up bench in four states and two-state seeds 1 to 3 on
       the RTL.
