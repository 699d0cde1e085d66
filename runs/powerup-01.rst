powerup-01: the power-up finding of release 2.0 on the RTL and both netlists
============================================================================

Release 2.0's reset bench saw, in four-state simulation of the RTL, that
pairs taken at R+2 and R+3 after a power-up with both resets together meet
channel settings that are still unknown, and that every channel then writes
no record until the next core reset. The interface's power-up and reset
sequences ran on release 2.0's frozen RTL (commit ``d7e45ae``, the same
RTL as at ``386ebfe``) and on its synthesized and routed netlists (layout
``e8cd9934``, from run signoff-10's build), once in four states and at
many seeds in two states with every register of the design started at a
random value, with ``smp_valid`` high from the first ``clk`` edge. This
analysis is the ground of release 2.1's change (*Albertite-TRG
interface*, section Samples after a core reset). The finding is an artefact
of four-state simulation. In two states no run that keeps to the interface
stops a channel, and no legal sequence of settings writes was found that
leaves a channel without records once sane settings are written back.

The bench is ``tb/powerup_analysis/powerup_tb.sv``. It drives the top as
the reset bench does, presents a pair at every ``clk`` edge from edge 1
(each period of 64 pairs holds one burst of four pairs on every channel,
amplitude 360 + 24c), and after both resets writes every channel setting
with tracking off and ``TRK_INIT`` at 0x0100_0040 (thresholds 0x0A0 and
0x070). It then counts records over six periods by reading ``REC_PTR`` of
each channel over AXI. A channel that writes fewer than five records there
is counted as stopped. Probes name each view's registers (for the netlists
by their flops, with the kit's clear-only flops inverted where the register
resets to 1), and report where ``axi_rst_n`` first falls, when
``core_ready`` rises, and whether the tracker and qualifier copies and the
settings that the core reads straight from the register file (deskew,
release shift, tracking enable, initial averages) hold their reset values,
random values or X at R+2 and R+3.

The finding in four states
--------------------------

In four states every power-up sequence stops every channel on all three
views, or leaves the AXI slave silent where the AXI side is never reset
(table below). The exception is the RTL with its settings forced to known
random values at R+1 to R+3 (``force_r3``, ``force_r3_b4``), which writes
records in four states too, so the unknown settings are the cause. The
unknown value starts in the registers that have no reset and the AXI side
behind them:

#. ``u_clock_div.divider_q`` is X from power-up, so ``axi_clk`` is X until
   the restart pulse forces it low at R+2. Its first rising edge is R+3.
#. The AXI synchronizer (``u_axi_reset_sync`` ``stage1_n``, ``stage2_n``)
   sees no clock edge before R+3, so ``axi_rst_n`` falls only after R+5,
   and only if ``s_axi_aresetn`` is still low at R+3. Until then every
   setting of the register file, ``settings_written`` and the slave's
   ``mbist_start`` and ``commit_start`` are X.
#. At R+2 the copy gates open on ``!core_ready``, and the tracker's
   ``kmin_q`` to ``timeout_q``, the qualifier's ``wmin_q`` to ``gmax_q``,
   the tracker's ``floor_q`` and ``peak_q`` (``load_init``) and the
   deskew's ``tap_q`` all load X. At R+4 the tile's first step loads
   ``release_shift`` into ``u_follower.release_q``, and the tracker's
   thresholds are X from R+4 to R+6.
#. The AXI reset sets ``settings_written`` after R+5, and the copies and
   the release shift hold their reset values from R+6. The state that the
   X reached by then never recovers.

The state that holds the X differs between views. In the RTL it is the peak
follower's ``state``, X from R+5, since ``state - (state >> shift)`` with an
unknown shift is X even where ``state`` is 0, and its next value depends on
itself. ``u_hysteresis.burst`` follows at R+6 and holds X by itself as
well (``burst ? !finish : start``), and ``env_y``, ``ev_start``,
``ev_end`` and the qualifier's ``width``, ``gap_count_q`` and ``end_step``
stay X behind them.
The record writer's ``new_record`` is then X, the RTL's ``if`` takes it as
false, ``pending_q`` never rises and ``REC_PTR`` reads 0 for good. In both
netlists the follower never takes the X, since the gates of the shifter
give 0 from a state of 0 whatever the shift, and the hysteresis clears by
R+8. There the X goes from
the slave's ``mbist_start`` through ``u_mbist.start_q`` (R+3) into
``u_mbist.busy``, X from R+4 to the end, since the sequencer's gate opens
on ``busy``. Each record writer's ``dropped_q`` and ``record_pointer`` take
it at R+5 and hold it, and ``REC_PTR`` reads X. A core reset clears both
forms (four-state ``mid_core`` runs write records again), an AXI reset
clears neither (``mid_axi``).

Channel 0, four-state RTL, ``both_r3`` (values after each edge, R = edge
4):

.. code-block:: text

   edge         ns axi  div core_rst ready axi_rst written release kmin_q wmin_q rel_q state  high burst
   R+1      35.560      x   1        0     x       x       x       4      0001   0     000000 000  0
   R+2      42.672      0   1        1     x       x       x       x      xxxx   0     000000 000  0
   R+3      49.784 rise 1   1        1     x       x       x       x      xxxx   0     000000 000  0
   R+4      56.896      0   1        1     x       x       x       x      xxxx   x     000000 000  0
   R+5      64.008 rise 1   1        1     0       1       4       x      xxxx   x     xxxxxx xxx  0
   R+6      71.120      0   1        1     0       1       4       4      0001   4     xxxxxx xxx  x
   R+8      85.344      0   1        1     0       1       4       4      0001   4     xxxxxx 220  x

The same run on the synthesized netlist, memory test and channel 0's
record writer:

.. code-block:: text

   edge         ns axi  axi_rst rel_q state  high burst busy drop ptr
   R+4      56.896      x       x     000000 000  0     x    0    00
   R+5      64.008 rise 0       x     000000 xxx  0     x    x    0X
   R+6      71.120      0       4     000000 xxx  x     x    x    0X
   R+8      85.344      0       4     000000 220  x     x    x    0x

On silicon
----------

In two states the divider holds 0 or 1 from power-up and toggles through
the core reset, since its restart is ``rst_n && !core_ready`` of the west
group and is low while that group is in reset. ``axi_clk`` therefore runs
from the first edges, as the integration notes say of silicon, and the AXI
synchronizer samples ``s_axi_aresetn`` there. With both resets low from
power-up and ``rst_n`` at the minimum of three edges, ``axi_rst_n`` fell
after edges R-3 to R+1, so the register file holds its reset values at the
copies' load at R+2. The pairs of R+2 and R+3 therefore meet reset values
in the copies and in the release shift, deskew, tracking enable and
initial averages. The latest
case is a divider held for one edge by the start state of the core
synchronizer and ``core_ready``, which puts the second ``axi_clk`` edge at
edge 5 = R+1. It relies on the path from ``axi_rst_n`` through the
settings' clear arcs into the copies at R+2, which the specification puts
in class (b) of the clear-arc rule and ``make check-clear-arcs`` times; this
analysis does not time it. Longer resets move ``axi_rst_n`` earlier by the
same number of edges.

Channel 0, two-state RTL, ``both_r3`` seed 7, the latest AXI reset seen
(the start state had ``release_shift`` 5, ``deskew`` 0x13 and
``floor_init`` 0x590):

.. code-block:: text

   edge         ns axi  div core_rst ready axi_rst written release kmin_q wmin_q rel_q state  high burst
   R-1      21.336 rise 1   0        0     1       0       5       4      0001   0     000000 000  0
   R        28.448      0   0        0     1       0       5       4      0001   0     000000 000  0
   R+1      35.560 rise 1   1        0     0       1       4       4      0001   0     000000 000  0
   R+2      42.672      0   1        1     0       1       4       4      0001   0     000000 000  0
   R+4      56.896      0   1        1     0       1       4       4      0001   4     000000 000  0

The copies take random values only where ``s_axi_aresetn`` reaches the
synchronizer after R+1: when it is asserted late (from T+2, at R or later,
as a host whose AXI reset follows its own clock may do), or held low for
one edge. Even then most start values of the two synchronizer stages put
the AXI domain in reset at power-up by themselves (the same 185 of 256
seeds in each ``late_r3_r*`` sequence on the RTL, 26 of 32 on each
netlist), and the copies loaded random values in the other 71 (6 on each
netlist). The channels then process the pairs with random copies, release
shift, deskew and initial averages until the AXI reset, whose
``settings_written`` reloads the copies with the reset values at every
``clk`` edge from the one after TA+1, as the interface gives. Up to three
records a channel were written in that time (``REC_PTR`` before the host's
settings: 1 in 129 of the 6,400 ``late`` runs, 2 in 14, 3 in 34), from
whatever the random thresholds made of the bursts. After
the host's settings every channel wrote its records in every such run.

Channel 0, two-state RTL, ``late_r3_r2`` seed 5 (``s_axi_aresetn`` low from
R+2; the random copies and the release shift 8 reach the tile before the
AXI reset):

.. code-block:: text

   edge         ns axi  div core_rst ready axi_rst written release kmin_q wmin_q rel_q state  high burst
   R+2      42.672      0   1        1     1       0       8       1      639c   0     000000 000  0
   R+4      56.896      0   1        1     1       0       8       1      639c   8     000000 000  0
   R+5      64.008 rise 1   1        1     0       1       4       1      639c   8     000000 671  0
   R+6      71.120      0   1        1     0       1       4       4      0001   4     000000 671  0
   R+8      85.344      0   1        1     0       1       4       4      0001   4     000000 220  0

So the registers that took X in four states hold on silicon what the
two-state runs show: a divider that runs, synchronizer stages that are
either already low or low two ``axi_clk`` edges after the pin, settings at
their reset values by R+2 in the interface's power-up order and random
values otherwise, and a follower, hysteresis and record writer that start
from the core reset's clear and follow the pairs. None of them holds a
state that stops the record writes.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 14 14 14

   * - Sequences
     - AXI reset takes effect (two states)
     - Copies at R+2 (two states)
     - RTL: four states; two states
     - Synthesized: four states; two states
     - Routed: four states; two states
   * - Both low from power-up, ``rst_n`` three edges, ``s_axi_aresetn`` released at R+6; also at one cycle in three and with a burst at R+1
     - R-3 to R+1
     - reset 72
     - stop (3); write (24)
     - stop (3); write (24)
     - stop (3); write (24)
   * - The same, ``rst_n`` 4, 5, 8, 12 or 50 edges
     - R-50 to R+0
     - reset 120
     - stop (5); write (40)
     - stop (5); write (40)
     - stop (5); write (40)
   * - ``s_axi_aresetn`` low at one edge only, outside the interface
     - R-3 to R-1, never in 3
     - random 3, reset 21
     - stop (1); write (8)
     - AXI silent (1); write (8)
     - AXI silent (1); write (8)
   * - Both low from power-up, ``s_axi_aresetn`` released first or up to R+3 (``rst_n`` 3 and 12 edges)
     - R-12 to R+1, never in 1
     - random 1, reset 335
     - stop (14); write (112)
     - AXI silent (14); write (112)
     - AXI silent (14); write (112)
   * - Both low from power-up, ``s_axi_aresetn`` released at R+4 to R+16
     - R-12 to R+1
     - reset 144
     - stop (6); write (48)
     - stop (6); write (48)
     - stop (6); write (48)
   * - ``s_axi_aresetn`` high at power-up, asserted from T+1 or T+2
     - R-11 to R+3
     - random 40, reset 1240
     - stop (4); write (1024)
     - stop 2, AXI silent 2; write (128)
     - stop 2, AXI silent 2; write (128)
   * - ``s_axi_aresetn`` high at power-up, asserted from R to R+200 (also at one cycle in three, and with a burst at R+1)
     - R+0 to R+203
     - random 1328, reset 3792
     - stop (16); write (4096)
     - stop (16); write (512)
     - stop (16); write (512)
   * - AXI reset alone at power-up (the core never reset), outside the interface
     - R+1 to R+5
     - not probed 24
     - AXI silent (1); write, then write 7, stop, then write 1
     - AXI silent (1); write, then write (8)
     - AXI silent (1); write, then write (8)
   * - Core reset alone at power-up (the register file never reset, every setting written), outside the interface
     - never in 48
     - random 8, reset 40
     - stop, then stop (2); write, then write (16)
     - AXI silent (2); write, then write (16)
     - AXI silent (2); write, then write (16)
   * - Core reset alone in mid-traffic (3 and 12 edges, four offsets)
     - R-3 to R+1
     - reset 144
     - stop, then write (6); write, then write (48)
     - stop, then write (6); write, then write (48)
     - stop, then write (6); write, then write (48)
   * - AXI reset alone in mid-traffic (four offsets), settings written again
     - R-3 to R+1
     - reset 96
     - stop, then stop (4); write, then write (32)
     - stop, then stop (4); write, then write (32)
     - stop, then stop (4); write, then write (32)
   * - Register file's settings forced to random values at R+1 to R+3 (RTL only)
     - R-3 to R+43
     - random 768
     - write 2, stop 1; write (768)
     - not run; not run
     - not run; not run
   * - 30 or 100 random legal writes in mid-traffic, then sane settings, tracking off or on
     - R-3 to R+1
     - reset 896
     - stop, then stop (3); write, then write (768)
     - stop, then stop (2); write, then write (64)
     - stop, then stop (2); write, then write (64)

A count reads "write" where every channel wrote its records, and "stop"
where a channel wrote none. A run of two counts (after the power-up, then
after a reset or the writes in mid-traffic) reads, for example, "stop, then
write"; the number in brackets is the runs of a cell where all agree. The
four-state runs number one a sequence. "AXI silent" is a four-state run in
which the slave never answers, because the AXI side was never reset
(``s_axi_aresetn`` released before the first ``axi_clk`` edge at R+3) or
``axi_clk`` never runs (no core reset). The RTL's slave answers from its X
state where the netlists' does not, so the RTL shows those runs as stopped.
The table is ``tb/powerup_analysis/powerup_table.py`` on the RESULT lines of
all runs. The AXI column gives, over the two-state runs of a row, the edges
after which ``axi_rst_n`` fell from the pin, against R; the copies column
counts the runs whose copies held reset values, random values or X at R+2
and R+3. In one two-state run of the rows with ``s_axi_aresetn`` released
first (``order_r3_d-1``, RTL seed 7) ``s_axi_aresetn`` was low at two edges
only, shorter than the integration notes' four, and the synchronizer missed
it, so the register file kept its start values until the host wrote every
setting. The four-state ``force_late40`` run stops because
``settings_written`` stays X until the late AXI reset and keeps the copy
gates unknown. The one two-state stop (``axi_alone_powerup``, RTL seed 8) is
a memory test that the core's start state set off with no core reset; it
holds ``REC_PTR`` at 0 for 5,127 cycles, and the same run wrote records
again 6,000 cycles later.

Random settings
---------------

To look for a state that stops the record writes on silicon, the settings
were made random in two ways while the bursts ran. The ``force`` runs force
every channel setting of the RTL's register file to random values from R+1
to R+3 (256 seeds each, with the AXI reset at once or at R+43, and with a
burst on the pairs of R+1 to R+4), which gives the copies random values at
R+2 in every run. The ``fuzz`` runs make 30 or 100 random legal writes in
mid-traffic after a normal power-up (channel settings, ``CTRL``, shadow
coefficients, ``COMMIT``, and a memory test start in one write of 16), then
write every setting back, the coefficients 0 with a commit, wait for any
memory test to end and count records: 256 seeds on the RTL, 32 on each
netlist. ``fuzz30_track`` writes the settings back with tracking on
(``TRK_CTRL`` 0x0000_C401 after tracking off has loaded the initial
averages). No run left a channel without records.

This agrees with the state that the settings leave behind. A channel writes
a record at each burst end, qualified or not, so only a burst that never
ends or a writer that never completes a write could stop it. With tracking
off the thresholds follow the settings alone, and once the release shift
is back at 4 the follower's state falls by a sixteenth a step, so from any
value it drops below the low threshold (0x070) within 56 steps of a quiet
input. The write request needs a pending record and a start fraction,
which every burst start brings, so a record that lost its fraction takes
the next one. ``dropped_q`` clears at the next record after a memory test,
and a test ends after 5,127 cycles. The deskew ring, the Hilbert window and
MAC, the envelope and the fraction divider flush within 25 steps, the
active coefficients follow the commit, and the qualifier's counts only
decide ``qualified``. With tracking on, the averages are state that no
settings write reloads except one with tracking off, which is why
``fuzz30_track`` turns tracking off before it writes the initial values.

Runs and seeds
--------------

The two-state runs use ``check_sim_random_run`` of ``tools/tools.mk``
(the simulator's two-state mode with random start values for the
instances of one module and its children, here ``albertite_trg``).

``make -f tb/powerup_analysis/powerup.mk powerup-analysis`` runs every line
of ``tb/powerup_analysis/sequences.txt`` on the views it names, with
``POWERUP_SOURCE``, ``POWERUP_CELLS`` and ``POWERUP_TOP_*``,
``POWERUP_TILE_*`` pointed at release 2.0's frozen RTL, the cell models
made from the slow Liberty as for ``make check-capture`` and the netlists
``albertite_trg_synth.v``, ``trg_channel_synth.v``, ``albertite_trg_final.v``
and ``trg_channel_final.v``, on cores 0 to 2 with three threads. The SRAMs
take the memory bench's model. Seeds: four-state runs once; two-state
lines marked ``few`` at seeds 1 to 8 on every view; lines marked ``many``
at seeds 1 to 256 on the RTL and 1 to 32 on each netlist (the seed draws
the start values and, for ``force`` and ``fuzz``, the settings).
``powerup-bad`` runs the four-state ``both_r3`` expecting records and must
fail, which it does with ``STOPPED ch0 ch1 ch2 ch3``.

The record's runs, 9,268 in all, by view (their logs stay in the
analysis's build folder, which is not committed):

.. list-table::
   :header-rows: 1

   * - View
     - Four-state runs
     - Two-state runs
     - Time a run
   * - RTL
     - 68
     - 6,992
     - 0.2 to 1 s
   * - Synthesized
     - 64
     - 1,040
     - 2 to 13 s
   * - Routed
     - 64
     - 1,040
     - 2 to 13 s

Between the first two-state batches and the last runs the bench was
changed for out-of-specification runs alone: a wrong ``ID`` (a response
that an unreset slave's start state left) and a memory test still busy
became notes where no outcome is expected, and ``MBIST_STATUS`` reading X
ends the wait. The four-state runs and ``core_alone_*`` were run again with
that bench (``out_fix4``, ``out_fixalone``); before the change the
``core_alone`` runs of RTL seed 5 failed on the ``ID`` check and the
netlists' four-state ``fuzz`` runs on the busy wait. The other two-state
runs are from the bench before the change, which differs from the final
one in no line that they reach. The committed bench is the changed one.

To run the analysis again: build release 2.0 (``git checkout 386ebfe``,
``make signoff``), export its RTL, ``designs/``, ``tb/models`` and
``tb/mbist`` to a folder, and point ``POWERUP_SOURCE``, ``POWERUP_CELLS``
(``make check-capture``'s cell models) and ``POWERUP_TOP_*``,
``POWERUP_TILE_*`` (the flow's ``0_synth.v`` and ``final.v`` of both
levels, in ``build/albertite_trg`` and ``build/trg_channel``) at them.

What release 2.1 takes from it
------------------------------

No state that only a core reset leaves was reached on silicon's terms,
and none by legal settings writes, so release 2.1 adds no exit of that
kind. What remains on silicon is a window: the pairs taken at R+2 and
R+3 while the AXI reset has not yet acted, if the host asserts
``s_axi_aresetn`` late or releases it early, are processed with power-up
values of the settings, and the first bursts' records and thresholds
follow those values until the settings load. Release 2.1 closes that
window at the port for the interface's power-up order: each core reset
sets a wait flag, and no pair is taken until the core has seen
``s_axi_aresetn`` high through a synchronizer on ``clk`` (*Albertite-TRG
interface*, section Samples after a core reset; *Albertite-TRG
specification*, section Clocks, resets and modes, which also says why
this means and not an asynchronous assertion of the AXI reset or copies
cleared by the core reset: each of those changes outputs that release 2.0
defines). A host that asserts ``s_axi_aresetn`` only after R stays outside
the power-up order, and the flag does not hold the port for it. The
four-state stop itself is an effect of the divider's missing reset;
release 2.1's power-up bench (``tb/powerup``) runs the interface's
sequences with samples from the first edge on the RTL and both netlists.

Not done
--------

The runs are zero-delay with specify blocks off, so they show function, not
the timing of the clear arcs on which the latest AXI reset (R+1) relies. The
two-state start puts each flop at 0 or 1 on its own and models no
metastability of the synchronizers and no slow power ramp; the simulator
gives its two-state mode as a trial. The SRAM model starts at zero, and
only the record count is checked, not the records' contents, qualification
or the trigger. The ``force`` runs ran on the RTL only (the netlists' random
settings come from their start values and the ``fuzz`` writes). Rates other
than full rate and one cycle in three, resets with ``test_mode`` or after
``shift`` mode, ``rst_n`` shorter than three edges, and a host AXI reset
of other lengths than eight edges were not run, nor the bench in Verilator.
No RTL was changed for the analysis.
