albertite_trg-14: the top of release 2.0, laid out again with the reset groups' nets
=====================================================================================

Release 2.0 is a base-layer revision of the top (*Albertite-TRG
specification*, section Paths through clear arcs). Release 1.4's change is
now RTL (ID 0x5447_0028), and each reset synchronizer keeps one second stage
that drives a bypass multiplexer for each group of units, on a net of its
own (commit ``d7e45ae``). The tile is unchanged (``final.def``
``0061c8b1``). Every stage of the top ran again from synthesis on the
locked outline; the floorplan, grid and pins are release 1.4's. Synthesis
gave 27,395 cells against the ceiling of 28,000 (release 1.4's reference
netlist had 27,489).

The layouts in the working build
--------------------------------

Each row is one run of the top's flow (about 2 to 5 minutes) and, where it
routed, sign-off's timing (``--only slack``) and the clear-arc check on it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Change
     - Result
   * - 1
     - A copy of the second stage for each group (eleven core, three AXI),
       each with its own bypass multiplexer; the flow unchanged.
     - Routed clean; sign-off +0.368 ns setup, +0.011 ns hold. Sign-off's
       crossings check failed both resets: "stage 1 of 2 must feed one
       flip-flop of its own clock and nothing else, and feeds
       u_core_reset_sync.stage2_n[0] ... and 8 more". A first stage that
       feeds several second stages is no synchronizer, since they can
       resolve a metastable value differently; the copies were dropped.
       The probe of the clear arcs on this layout still read -3.6 ns at
       ``trig_index`` and -0.64 ns at the AXI slave's state: the copies'
       trees were chains of 14 to 16 ``rebuffer`` and ``load_slew``
       buffers, since no step of the flow timed a path through a clear arc.
   * - 2
     - One second stage, a multiplexer for each group (``u_bypass``
       instances, so that synthesis keeps them apart), and the flow times
       the paths through clear arcs (``flow/albertite_trg/clear_arcs.tcl``),
       with the paths into registers of the same reset set false.
     - The routed ECO stage stopped: the hook also ran on the capture
       mode's constraints, where case analysis blocks the second stage. It
       now acts on the functional constraints alone.
   * - 3
     - The same, run again.
     - Routed clean. The flow's last repair read -1.12 ns into
       ``s_axi_rdata`` through the record writers' clears: the read data
       register loads only where the slave answers, and the interface
       defines it as of no account elsewhere (class c), so the flow now sets
       those paths false too.
   * - 4
     - Class (c) set false in the flow.
     - Global route after the repair overflowed by one track at (1058,
       1303) um, the first gcell row of the north strip over the mouth of
       the gap between the SRAM columns, where the groups' reset nets
       leave the synchronizers in the strip's middle and turn down into the
       gap. The strip's Metal2 cut now starts a row higher.
   * - 5
     - The strip's cut a row higher.
     - Routed clean. Sign-off: setup +0.173 ns, hold +0.010 ns, in capture
       mode at the fast corner from channel 1's write data register into
       SRAM 1's ``A_DIN[18]`` (functional mode kept +0.295 ns). The routed
       ECO stage now pads capture-mode hold into the SRAMs' data, address
       and mask pins under 0.1 ns with a delay cell (one cell). The
       clear-arc probe found only ``s_axi_rdata``, ``high_word_q`` and 16
       ``scan_out`` ports outside (a) and (b); ``scan_out`` carries no
       function outside shift mode and is now class (c).
   * - 6
     - The flow also times the STATUS flags' paths into the read data,
       which the check keeps out of class (c).
     - Detailed routing left 393 markers, 230 of them spacing and 59 shorts
       on TopMetal1 over the SRAMs, the only vertical layer there, after
       four rounds; the placement had moved.
   * - 7
     - A tenth of TopMetal1 kept free over the SRAM block at global route.
     - Global route overflowed by 53 tracks: TopMetal1 over the SRAMs is
       needed in full. Both changes were taken back: the flags' paths are
       left to the check.
   * - 8
     - Runs 5's flow with the SRAM hold padding (layout ``e8cd9934``).
     - Routed clean, no overflow, no marker. Sign-off: setup +0.169 ns,
       hold +0.051 ns. The clear-arc check failed on two paths from a
       tile's ``frac_end`` through its clear arc to the enable of the
       record writer's write gate (-1.161 and -0.447 ns); the gate clocks
       only registers of the core reset, which the clear pins hold at that
       edge, so class (a) now takes such a gate's enable (*Albertite-TRG
       specification*, section Paths through clear arcs), and the check
       finds each gate's registers through its output. CLEAR-ARCS PASS.

Utilization
-----------

The floorplan check read the routed layout ``e8cd9934`` at 66.1% of the
top's rows (586,240 um2 of 887,209 um2; 66.5% with the spare cells), over
the window of 56 to 66%. Against release 1.3's layout (rebuilt from
release 1.4's commit: 583,237 um2 of cells in sign-off's count, against
589,811 um2 now) the top holds 6,574 um2 more: the clock tree 1,200 um2 (the tree builder kept to
buffer families, CTS-0934: "Sign-off wants the ways from a clock to its
registers alike", 1,081 buffers against release 1.3's 314 buffers and 807
inverters), rebuffer and slew buffers on the now timed reset trees 4,800
um2, shift-mode hold delay cells on the settings copies 958 um2 (72 against
6), and the rest in resynthesis. Three attempts, each a full run of the
top's flow:

#. Both families named for the tree (``-buf_list`` with the inverters):
   the tree took 12,848 um2 against 15,003, but global route after the
   repair overflowed by one track at (1008, 1000.8) um, the south mouth of
   the gap between the SRAM columns, with the memory test's operations
   among the nets there.
#. The same with the spine's Metal2 cut a row lower: the overflow moved to
   (1030, 1310.4) um, the north strip's first row over the gap's mouth.
#. The same with the gap one gcell wider (87.84 um): two tracks of
   overflow at (1080, 1000.8) um.

The gap and its mouths carry every wire between the spine and the north
strip and are at capacity; each attempt moved the placement so that one
mouth overflowed. All three were taken back, the layout is ``e8cd9934``,
and the miss stays listed in the README with this figure.

The flow's own report of the routed ECO stage gives -2.00 ns: it counts the
test modes' scenes, in which the bypass multiplexers pass the reset pins
and the flow sets no clear path false. Sign-off times no clear arc, and the
figures below are sign-off's and the check's.

The clear-arc check on the final layout
---------------------------------------

``make check-clear-arcs`` on sign-off's netlist and extraction of layout
``e8cd9934`` with the tiles flat (10,546 clear pins timed: 9,755 of the core
reset, 791 of the AXI reset):

.. list-table::
   :header-rows: 1

   * - Class
     - Slow corner, setup
     - Fast corner, hold
   * - (a) same reset
     - 20,016 endpoints (19,874 registers, 142 clock gates), worst -4.906
       ns, a tracker's own average
     - worst +0.477 ns
   * - (b) met
     - 1,492 endpoints, worst +0.091 ns, ``trig_index[13]`` through the
       trigger's clear
     - 1,576 endpoints, worst +0.440 ns, the commit acknowledge into the
       memory test's scan input
   * - (c) of no account
     - 86 endpoints (64 registers: ``s_axi_rdata``, ``high_word_q``; 22
       ``scan_out`` ports), worst -2.961 ns
     - none
   * - none
     - none
     - none

The STATUS flags' paths into the read data, which the class (c) entry
keeps out, are met: ARMED +0.313 ns, TRIGGERED +0.447 ns. The worst (b)
paths of each kind: the trigger's ports +0.091 ns, the SRAM pins (through
the memory test's ``BUSY``) and the AXI slave's state and read valid
(through the record writers' done flags) with more; the full reports are
``build/checks/clear_arcs/slow.worst_b.rpt`` and the tables beside it.

Release 1.4's top, built from its commit ``853efa1`` with its own scripts
and signed off there for its netlist and parasitics (``make
release14-signoff``), fails the same check on 49 groups of endpoints, 434
endpoints in all, among them the MC-7 paths: ``u_axi_slave/state_q``
-0.290 ns and ``s_axi_rvalid`` -1.415 ns from
``u_spine0/u_record_writer/read_done``'s clear arc, and MC-1's: STATUS's
ARMED bit into ``s_axi_rdata[1]`` -1.109 ns from ``u_trigger/state_q[1]``'s.
Its SRAM pins read down to -3.618 ns through ``BUSY``, its timebase ports
-3.384 ns, and the AXI reset's clears into the trackers' copies -1.242 ns
(CG-5).
