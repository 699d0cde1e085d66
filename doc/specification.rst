Albertite-TRG specification
===========================

Albertite-TRG is the burst trigger of a four-channel, 100 MHz oscilloscope
acquisition ASIC. Each channel forms the envelope of its samples with a
Hilbert pair, smooths it with a peak follower and marks where bursts start
and end against adaptive thresholds. The top qualifies bursts by width and
gap, combines the channels and gives the timebase one trigger with a sample
index and a 6-bit fraction. The last 256 bursts of every channel are kept in
an SRAM that the host reads over AXI4-Lite.

The block is one hard macro in IHP SG13G2 at 140.625 MHz. It holds four
copies of the hardened channel tile ``trg_channel`` (``u_channel0`` to
``u_channel3``) and the top level ``albertite_trg`` with four
``RM_IHPSG13_1P_256x64_c2_bm_bist`` SRAMs. Ports and registers are in
*Albertite-TRG interface*. The Python reference model in ``model/`` follows
this document step by step.

Clocks, resets and modes
------------------------

All logic runs on ``clk`` (7.111 ns) except the AXI4-Lite slave and the
register file, which run on ``axi_clk`` (14.222 ns). A toggle register on
``clk`` makes ``axi_clk``, so every path between the two clocks is timed as
a normal synchronous path and there are no asynchronous crossings apart from
the two reset pins. ``s_axi_aclk`` forwards ``axi_clk`` so that the host has
the clock of its ports at the boundary.

Both resets pass through two-stage synchronizers with no reset of their own,
so reset assertion as well as release reaches the functional registers on a
clock edge. The core synchronizer runs on ``clk`` and the AXI one on
``axi_clk``. Their outputs drive the asynchronous clear pins of their
domains, which are then timed by recovery and removal checks. From release
2.1 a third synchronizer on ``clk`` tells the sample port whether
``s_axi_aresetn`` is high (see below). The AXI side
takes "core in reset" from a register on ``axi_clk`` that samples the core's
synchronized reset. Note that a reset now needs a running clock: ``clk``
runs whenever the scope acquires.

From release 2.0 each synchronizer's second stage drives one scan bypass
multiplexer for each group of units that it clears, and each multiplexer
drives only its group's clear pins and reset terms, on a net of its own. The
core reset has eleven groups: the west group (reset release, input stage,
sample counter and the commit pipeline's core side), each spine channel,
each tile's reset pin, the trigger and the memory test. The AXI reset has
three: the slave, the register file and the commit pipeline's AXI side.
Each synchronizer keeps one second stage, so every group sees its reset
change at the same edge and the functions of both resets are release 1.4's
in every cycle. In ``shift`` and ``capture`` mode each multiplexer passes
the reset pin, which the tester holds high.

Scan does not test the second stages or the multiplexers' ``A0`` inputs,
since in ``capture`` mode the multiplexers pass the pins and no scan flop
observes them. A second stage or an ``A0`` input stuck at 1 keeps the
groups behind it out of reset in ``func`` mode and passes every scan
pattern. The logic stays as it is. No ATPG is run for the macro, and a
functional reset after ``shift`` mode is what shows such a fault.

Paths through clear arcs
~~~~~~~~~~~~~~~~~~~~~~~~

A clear or preset pin changes a register's output without a clock edge,
through the register's clear arc. Sign-off times the path from a
synchronizer to the clear pin (recovery and removal) but not what the
register's output then reaches. Until release 1.4 neither the layout nor
any run timed those paths, and the layout's repair built the core reset's
tree as chains of up to 26 buffers, so its clears reached some registers
4 ns after the edge, and the AXI slave could see a record read's done flag
cleared at some of its registers and not at others at the same edge
(*Design review*, rows MC-7, MC-1, CG-5). Release 2.0 holds this rule:

Every path that starts at a reset synchronizer and passes a clear or preset
arc ends

(a) at a register that the same reset clears at the same edge, whose own
    data is then of no account, or at the enable of a clock gate that
    clocks only registers which that reset clears at that edge; or
(b) is met as a one-cycle path of its launching clock, for setup at the slow
    corner and for hold at the fast corner, with the functional mode's
    constraints (the timer takes the next edge of the capturing clock, so a
    path from ``axi_clk`` into ``clk`` has one ``clk`` period); or
(c) at a data register named in *Albertite-TRG interface* whose value at
    that edge the interface defines as of no account.

No control state is in (c): the AXI slave's state, valid and ready, record
pointers and write enables, SRAM enables, the memory test's state and the
trigger's state. Class (c) holds the slave's read data register
(``s_axi_rdata``) and its latched high word, which load only when the slave
answers, and the ``scan_out`` ports, which carry no function outside
``shift`` mode (*Albertite-TRG interface*, sections Top-level ports and
Transfers across a reset). ``make check-clear-arcs`` times every such path
on sign-off's netlist and extraction with the tiles flat, classes every
endpoint, and fails on a negative slack outside (a) or an endpoint in no
class.

The means are the groups' nets and the layout. The layout times every path
through a clear arc from synthesis on, with classes (a) and (c) set false,
so that placement and repair treat the others as the one-cycle paths that
they are: the reset trees, the done flags that the AXI slave reads, the
commit acknowledge, the settings and settings flags that the AXI reset sets
into the core's copies, the trigger outputs, the SRAM pins and the clock
gates. The paths from ``ARMED`` and ``TRIGGERED`` through their clears into
the read data are the exception. ``make check-clear-arcs`` keeps them out of
class (c), but the layout sets them false with the rest of the read data,
because timed there they made the placement crowd TopMetal1 over the SRAMs
past what the router could clear. They are left to the check, which finds
them met. The groups' nets keep each tree to its own group, so that no
group's clears wait behind another's. This was chosen over synchronous
clears of the registers that the other domain reads, which would add a gate
to each of some 500 registers, close to the top's cell ceiling of 28,000
(the README's targets table gives the top's count), and move the cycle at
which those registers clear,
and over qualifiers registered in the reading domain, which add a cycle of
latency to every status and record read. A copy of the second stage for
each group, which would have put each group's clears nearer still, is no
synchronizer: its first stage would feed several registers, which may
resolve a metastable value differently, and sign-off's crossings check
fails it. The groups change no register's reset behavior and no output in
any cycle, and the check shows the rule held on the signed-off layout.

Clock gates and the resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate whose registers clear on the core reset takes its reset term from
its group's net, so the term's path is one group's tree and no longer the
synchronizer's whole fan-out (release 1.4's worst path ran 22 cells from
the single synchronizer output to every gate's enable). In ``func`` mode,
with T the ``clk`` edge that samples ``rst_n`` low and R the first that
samples it high (*Albertite-TRG interface*, section Resets):

- Core reset asserted: the second stage falls after edge T+1, the group's
  registers clear through their clear pins, and every gate with a core
  reset term is open from edge T+2 until the reset is released; the edges
  it passes load nothing, since the clear pins hold the registers. The
  gates that use ``!core_ready`` (settings copies, averages) open from T+2
  too, since ``core_ready`` clears with its group.
- Core reset released: the second stage rises after edge R+1. The gates
  with the reset term are still open at R+1, whose clear pins are still
  low, and follow their function from R+2. ``core_ready`` rises after R+2,
  so the copy and average gates pass R+2 as well, where the copies take the
  settings and the averages their initial values, as in release 1.4.
- AXI reset asserted at ``axi_clk`` edge TA: the AXI second stage falls
  after TA+1, *settings written* is set to 1 through its clear arc, and
  each channel's settings-copy and average gates stay open at every ``clk``
  edge from the one after TA+1 until the first ``axi_clk`` cycle after the
  release, loading the settings' reset values. No gate of a core group
  changes otherwise.
- AXI reset released: *settings written* follows the host's writes from
  the second ``axi_clk`` edge after RA on; the gates act as above at each
  settings write.

In ``shift`` mode ``scan_en`` is high and every gate passes the clock
whatever its enable. In ``capture`` mode the tester holds both resets high,
the bypass multiplexers pass the pins, and every gate follows its function
with the reset terms inactive.

The divider register has no reset, since ``axi_clk`` must keep running while
the core is in reset, to answer AXI accesses with SLVERR. It is forced low
for one cycle when the core reset ends, which fixes its phase in simulation
and on silicon. That ``axi_clk`` cycle lasts three ``clk`` cycles when
``axi_clk`` rose at the first edge that sees the reset released, and two
otherwise.

``rst_n`` clears every pipeline, tracker, qualifier, record pointer, the
sample index and the trigger state. ``s_axi_aresetn`` clears the AXI slave
and returns the configuration and the shadow coefficients to their reset
values while the core keeps running. The exact cycles are in *Albertite-TRG
interface*, section Resets.

From release 2.1 no pair is taken while the core is in reset or while the
settings are unknown. The settings are unknown from power-up until the AXI
reset has acted, and the core cannot tell a power-up from a core reset
alone, so each core reset sets a wait flag in the west group
(``u_reset_release``). A third two-stage synchronizer on ``clk``
(``u_settings_reset_sync``) samples ``s_axi_aresetn``, and the flag clears
at the first edge at which that synchronizer gives 1. While the flag is set
and the synchronizer gives 0, the west input register takes no valid. After
a core reset alone the synchronizer already gives 1 at R+1, so the port
takes its first pair at R+2 as before. After a power-up in the order of
*Albertite-TRG interface*, section Samples after a core reset, the port
waits until the AXI reset is seen released, and by then the AXI reset has
acted and the core's copies hold the settings' reset values. The
synchronizers do not guarantee this by themselves: the power-up order does,
since the AXI reset acts while the core is in reset and its release comes
later. An AXI reset alone does not touch the flag. The channels then run
on the reset values from the edge after the clear, which are known, and the
port goes on taking pairs, as release 2.0 did. The flag leaves its wait at
the first sample of ``s_axi_aresetn`` high after R, so no state holds the
port shut longer than the host holds the AXI reset. The new synchronizer
drives data, not clear pins: its path from the pin into the first stage is
bounded by one ``clk`` period past the host's 7.1 ns, with no hold check,
and its second stage feeds the flag
and the west input register's valid.

A qualifier on the core side is the means because it changes nothing but
the port's first pair after a power-up. Two other means would also keep
unknown settings out of the pairs, and each changes outputs that release
2.0 defines: an asynchronous assertion of the AXI reset would clear the
register file at the pin's falling edge rather than at the edges that
*Albertite-TRG interface*, section Resets, gives for an AXI reset alone,
and would give its clear pins a second asynchronous source; copies
cleared by the core reset would leave the channels on the reset values
after a core reset alone, where release 2.0 leaves them on the host's
settings. No state was found that only a core reset leaves (record
powerup-01), so the flag needs no other exit than the synchronizer's 1.

Scan does not test the new synchronizer, its bypass multiplexer or the
flag either. In ``capture`` mode the tester holds ``s_axi_aresetn`` high,
so the multiplexer passes 1 and the port is open. A flag output stuck at 0,
or a second stage or ``A0`` input stuck at 1, gives back release 2.0's
behaviour after a power-up and passes every scan pattern; the directed
power-up runs on the netlists show it.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 7.111 ns, ``axi_clk`` 14.222 ns
   * - ``shift``
     - 1
     - 1
     - ``clk`` 40 ns; ``axi_clk`` is ``clk`` through the test clock mux
   * - ``capture``
     - 1
     - 0
     - ``clk`` 40 ns; ``axi_clk`` is ``clk`` through the test clock mux

In ``shift`` and ``capture`` mode the reset synchronizers are bypassed, so a
low reset pin would clear its domain at once, and the tester holds
``rst_n`` and ``s_axi_aresetn`` high. In ``shift`` mode every clock gate
passes the clock, so every scan register shifts on ``clk`` at 25 MHz. In
``capture`` mode every flop takes its functional input and every gate
follows its enable. Functional use after either starts with both resets
(*Albertite-TRG interface*, section Resets).

Steps and the advance enable
----------------------------

The front end asserts ``smp_valid`` with each sample pair, on slow timebases
only one cycle in N. The west input registers take samples and valid in
every cycle, the valid only once the core has seen the settings known
(section Clocks, resets and modes). The registered valid drives
one register per region of the top and one inside each tile at its pin, and
each of those registers is the *advance enable* of its region. Every
pipeline register of the four tiles and of the top's channel logic loads only
in a cycle in which its advance enable is high, through clock gates
(``trg_clock_gate``). One such cycle is a *step*. The samples pass one spine
register, which loads with the registered valid and so matches the level of
the enable registers, and the first gated register sees each pair in the
cycle in which its enable is high. Between steps the spine register, and the
tile input it feeds at deskew 0, hold the last valid pair.

Because every pipeline advances only on steps, the outputs in steps do not
depend on the valid pattern. The reference model runs in steps, and the
testbench compares full rate and one in three bit for bit.

These parts work in clock cycles and are never on the advance enable: the
SRAM ports, their capture registers and the host read path, the record write
request, the fraction divider, the capture of ``trig_arm``, the trigger state,
the AXI side and the output pulses.

Numbering
~~~~~~~~~

Pairs are counted from the core reset at the tile input register: the n-th
advance after reset loads pair n-1 there (n = 1, 2, ...), so pair 0 is the
first pair that the sample port takes after the reset (section Clocks,
resets and modes), and pair p holds
aligned samples 2p and 2p+1. Every tile takes one pair per step at the same
edge, so the pair number is a common time base of the four channels. With
deskew d, channel c's tile sees its input pair p-d as pair p; pairs before
its first input are zero. All indices in triggers and records are aligned
sample indices modulo 2^32.

Every pipeline register clears on reset. The model therefore starts from
zero and runs the register stages below in step order, so that the first
steps after reset process the zeros in the pipeline just as the hardware
does.

Channel tile
------------

Hilbert pair
~~~~~~~~~~~~

With N = ``NCOEF`` unique coefficients a(1) to a(N) (12 bits, Q1.11, two's
complement) the quadrature filter is antisymmetric with 4N-1 taps at odd
offsets. For an aligned sample t of channel input x::

    d_j(t) = x(t - (2j-1)) - x(t + (2j-1))          11 bits, j = 1..N
    S(t)   = sum over j of a(j) * d_j(t)            full precision
    Q(t)   = saturate to [-1024, 1023] of floor(S(t) / 2048)
    I(t)   = x(t)

The in-phase term I is the centre tap, delayed to match. For centre pair p
the tile forms t = 2p and t = 2p+1 in the same step. Each output uses only
samples of the other phase.

Envelope
~~~~~~~~

For each sample, with A and B the magnitudes of I and Q::

    e(t) = (max(A, B) + (min(A, B) >> 2) + (min(A, B) >> 3)) mod 4096

Peak follower
~~~~~~~~~~~~~

The follower state s has 12 integer and 9 fraction bits. With m the
release shift (``RELEASE`` clamped to 2 to 9) and em(p) = max(e(2p),
e(2p+1))::

    r      = s - (s >> m)
    s'     = max(em(p) * 512, r)
    y(p)   = s' >> 9

The attack compares the envelope with the released value, so a steady
envelope just below the old state is followed in the first step, not after a
false release. The 9 fraction bits let r keep falling for every m while s is
at least 512, so once em stays at or below a level c, y comes down to c or
below after a number of steps that depends only on s, m and c, and to exactly
c where em stays at c. A burst then ends wherever c is at most the floor
average's level (section Hysteresis). The state register loops to itself in
one cycle and cannot be pipelined.

Hysteresis
~~~~~~~~~~

Each step p has its own thresholds high(p) and low(p), with low(p) <=
high(p). With dh(p) = y(p) - high(p) and dl(p) = y(p) - low(p):

* A channel that is idle after step p-1 starts a burst at step p if
  dh(p) > 0. Then a = -dh(p-1) and b = dh(p).
* A channel that is in a burst after step p-1 ends it at step p if
  dl(p) < 0 or y(p) = 0. Then a = dl(p-1) and b = max(-dl(p), 1).

Only one of the two is checked in a step, so a burst lasts at least one
step. Where the low threshold is above 0, y(p) = 0 gives dl(p) < 0 anyway;
the second condition ends a burst whose low threshold is programmed to 0
while tracking is off (``TRK_EN`` 0). In both cases a >= 0, b >= 1, and the
crossing lies a/(a+b) of the way from y(p-1) to y(p). y(p) sits at aligned
sample 2p, so the crossing lies at sample 2(p-1) + 2a/(a+b). The seven-bit
quotient::

    q = floor(128 * a / (a + b))           0 to 127
    index    = 2(p-1) + (q >> 6)
    fraction = q mod 64                    in 1/64 of a sample

gives the crossing's sample index and fraction. Bit 6 of q is 1 exactly when
a >= b, one comparison that the tile makes at the hysteresis step, in time
for the trigger strobe. A divider of two quotient bits a stage gives the low
six bits four clock cycles later.

For example, let step 100 have dl = 30 and step 101 dl = -10. Then a = 30,
b = 10, q = 96, the index is 201 and the fraction 32: the crossing is at
sample 201.5, three quarters of the way from sample 200 to sample 202.

While tracking is on, a burst ends once the input is back at the level that
it had before the burst. Both thresholds of a step p are at least one above
the floor average F as updated with step p-3, rounded up (section Threshold
tracker), so a step p with y(p) <= ceil(F / 256) < 4095 ends a burst. The
floor and peak averages hold inside a burst, so with its settings unchanged,
every step from the burst's fifth on takes the thresholds that the averages
had after the step before the start, and every step from its third on the
F of that step; the first steps take those of steps before the start. The floor learns from y between bursts and moves towards
y without passing it, by at least 1/256 a step, so:

* A steady input whose y the floor has reached (F = 256c) ends a burst at
  the first step at which y is back at c, which the peak follower gives
  (section Peak follower). Such an input never starts a burst, since high
  is at least c + 1.
* With noise, F is a weighted average of the y before the burst (and of
  256 × ``FLOOR_INIT``), so ceil(F / 256) is at least the smallest of them.
  Noise of the same kind after the burst ends it at the first step whose y
  falls to the floor average's level, which noise gives at many steps.

This holds for every setting of the tracker's registers, whatever the peak
average has learned, including after ``TRK_TIMEOUT`` has brought the
thresholds down to the input's own level.

Tile pipeline
~~~~~~~~~~~~~

The table lists the register stages. Edge numbers count from the west input
register at full rate; at a lower rate each stage moves on the tile's advance
only. Stage 2+K holds the newest pair of the window, so the filter looks K =
N steps ahead of its centre.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Content for centre pair p
   * - 0
     - west input register (top), every cycle
     - samples and valid
   * - 1
     - spine register and advance enables (top)
     - samples; valid of the region
   * - 2 to 2+2N
     - tile input register and window delay line
     - pairs p+N down to p-N
   * - 3+K
     - pre-subtraction
     - d_j(2p), d_j(2p+1), I(2p), I(2p+1)
   * - 4+K to 6+K
     - multiply-accumulate
     - products with the active set at 4+K, sums after
   * - 7+K
     - saturation, magnitudes, max, min
     - Q, A, B of both samples
   * - 8+K
     - envelope sum
     - e(2p), e(2p+1)
   * - 9+K
     - peak follower state
     - s after step p
   * - 10+K
     - hysteresis and tile output register
     - y(p), burst state, events, bit 6 of q

So the tile output register holds the result for centre pair p on the
advance that loads pair p+K+8 into the tile input register.

Coefficients
~~~~~~~~~~~~

The active set feeds every multiplier in every tile each cycle. A commit
loads it in all four tiles at one ``clk`` edge, L. The products for centre
pair p are formed on the advance that loads pair p+K+2 into the tile input
register. If A pairs had been loaded there up to and including edge L, centre
pairs up to A-K-3 use the old set and pairs from A-K-2 on use the new one, in
every tile and in both phases. The testbench makes its commits with valid
low, so that A is the number of pairs it has given.

Top
---

Deskew
~~~~~~

Each channel has a ring of 16 pair registers (entries 0 to 15) behind the
spine register, a 4-bit write pointer and a tap multiplexer that feeds the
tile input register. On each advance the spine register's pair is written to
the entry that the write pointer names, and the pointer counts on modulo 16;
no other entry loads. Deskew d (0 to 16, larger values act as 16) selects the
spine register itself for d = 0 and otherwise the entry written d advances
before the current one, at (pointer - d) mod 16, so the tile sees input pair
p-d as pair p. The entries and the pointer clear on reset, so pairs before a
channel's first input read zero, as in a line of shift registers of the same
depth.

Threshold tracker
~~~~~~~~~~~~~~~~~

The tracker of each channel keeps a floor average F and a peak average P,
each with 12 integer and 8 fraction bits. The floor average learns from y
between bursts. The peak average learns each burst's peak once, on the step
after the burst's end step, from the peak that its record holds (the largest
y from the start step to the step before the end). Both hold inside a burst,
so its thresholds do not follow y down its decaying tail. When no burst has
started for ``TRK_TIMEOUT`` steps, the peak average also learns from y
between bursts, so that the high threshold comes down towards a smaller
signal and bursts are found again. Their time constant follows the measured
interval between burst starts.

The tracker register loads on the advance after the tile output register
(edge 11+K), from that register's y, burst and start. With C the steps since
the last burst start and I the last measured interval (both 16 bits,
saturating, reset to 65535) and k = min(max(floor(log2(max(I, 1))),
``KMIN``), ``KMAX``)::

    if not burst:             F += (256*y - F) >> k, at least 1 if 256*y > F
    if ended:                 P += (256*peak - P) >> k
    elif not burst and TRK_TIMEOUT != 0 and C >= TRK_TIMEOUT:
                              P += (256*y - P) >> k
    if start:                 I = min(C + 1, 65535); C = 0
    else:                     C = min(C + 1, 65535)

Shifts of negative differences round towards minus infinity. The floor's
step of at least 1 lets it reach a steady y exactly from below as well as
from above, in at most 256 × (y - F / 256) steps once the shifted difference
is 0. k, the timeout test and every right-hand side use the values from
before the step; ended is the qualifier register's end flag (the step before
ended a burst) and peak the record writer's peak register. While
``TRK_EN`` is 0, and in the first cycle after a core reset, F and P hold
256 × ``FLOOR_INIT`` and 256 × ``PEAK_INIT``, loading them at every clock
edge that their gate passes (section Clock gating and power). They reset
to zero.

The threshold register loads on the next advance (edge 12+K)::

    D    = max(P - F, 0)
    high = (F + ((D * FRAC_HIGH) >> 8)) >> 8
    low  = min((F + ((D * FRAC_LOW) >> 8)) >> 8, high)

and the tile's threshold register takes them on the advance after that,
while ``TRK_EN`` is 1 with a bound from the floor average that the tracker
register holds at that advance::

    B    = min(ceil(F / 256) + 1, 4095)
    high = max(high, B)
    low  = max(low, B)

So the fractions that step p uses come from the averages as updated with
step p-4, and its bound from the floor average as updated with step p-3.
The registers in this loop reset to zero. ``THRESH`` reads the tile's
threshold register.

The bound B keeps both thresholds above the level from which the floor
average learned, so that an input back at that level ends a burst and does
not start one (section Hysteresis). It decides only where the programmed
fraction of the spread D comes to less than about one step of y. While
tracking is off the thresholds are exactly as programmed.

Width and gap qualification
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The qualifier register loads with the tracker. Width W counts steps from the
start step and gap G steps from the last end step, both 16 bits, saturating,
with G reset to 65535 (no burst yet)::

    W = 0 if start else min(W + 1, 65535)
    G = 0 if end   else min(G + 1, 65535)

The gap of a burst is G at its start step, and its width is W at its end
step, so both are differences of step numbers. A burst end is qualified when
``WMIN`` <= width <= ``WMAX`` and ``GMIN`` <= gap <= ``GMAX``.

Records
~~~~~~~

Every burst, qualified or not, writes one record to its channel's ring when
its end has been qualified and its start fraction is known:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Value
   * - start index
     - 31:0
     - 2(s-1) + (q >> 6) of the start crossing, s the start step
   * - start fraction
     - 37:32
     - q mod 64 of the start crossing
   * - peak
     - 49:38
     - the largest y from the start step to the step before the end
   * - width
     - 62:50
     - end step minus start step, saturated at 8191
   * - qualified
     - 63
     - the burst end was qualified

The record goes to slot ``REC_PTR``, which then counts on modulo 256. A
write request lasts one clock cycle and wins over a host read of that SRAM,
which is issued in the next cycle. A channel writes at most one record every
two steps, so a host read waits one cycle at most at any valid rate.

Combine and trigger
~~~~~~~~~~~~~~~~~~~

The combine register loads on the advance after the qualifier (edge 12+K).
The channels in the combine are those with a qualified end on this step and
their ``CH_EN`` bit set. If any are, and the trigger is armed, the block
gives ``trig_strobe`` for one cycle with ``trig_mask`` set to those channels
and ``trig_index`` set to the end crossing's index of the lowest-numbered
one, and the trigger leaves the armed state.

The trigger state works in clock cycles. A rising edge of the registered
``trig_arm`` arms it in any cycle, also while valid is low. After a strobe it
waits for the end fraction of the reported crossing, gives it on
``trig_frac`` with ``trig_frac_valid`` for one cycle, and then is armed again
if an arm edge came in the meantime, else idle. The fraction pulse comes in
the first cycle after the strobe in which that fraction is known, at most 8
cycles after the strobe.

From release 1.4 the trigger also keeps a flag for the host, ``TRIGGERED``
(``STATUS[3]``), so that software can tell a trigger that fired from one
that was never armed. The arm register samples ``trig_arm`` at every edge,
and an arm edge sampled at edge E (high at E, low at E-1) is taken by the
trigger at edge E+1, where it arms an idle trigger or is kept by a waiting
one. The flag works in clock cycles, as the trigger state does:

* It is set at the edge that raises ``trig_strobe``.
* It is cleared at the edge that takes the next arm edge, in any state of
  the trigger, so an arm edge taken while the trigger waits for its fraction
  clears it at once, although the trigger is armed again only in the cycle
  after ``trig_frac_valid``.
* An arm edge taken at the edge that raises ``trig_strobe`` leaves the flag
  set. That arm edge is kept, as any arm edge during the wait is, so the
  trigger is then armed again with ``TRIGGERED`` still 1.
* A core reset clears it, and it reads 0 while the core is in reset, as
  ``ARMED`` does.

The flag depends only on the order, in clock cycles, of strobes, arm edges
and core resets. An arm edge at a fixed cycle can therefore fall before the
strobe at full rate and after it at one cycle in three. The reference model
keeps the flag at step resolution, with each arm edge placed between steps
or relative to a strobe (at its edge, or during the wait), as the testbench
drives it.

For software the pair ``ARMED``, ``TRIGGERED`` reads as follows. (1, 0): the
trigger is armed and has not fired since. (0, 1): it fired and has not
taken an arm edge since, and its fraction may still be pending. (1, 1): it
fired, and an arm edge taken at the strobe's own edge armed it again. (0,
0): it has not been armed since the core reset, or an arm edge taken during
the wait has cleared the flag and the trigger is armed again in the cycle
after ``trig_frac_valid``, at most nine cycles later.

Latency
~~~~~~~

The timebase samples ``trig_strobe`` at edge 13+K after the edge that
samples the pair holding the end crossing (pair p of the end step), with zero
deskew at full rate: 19 cycles at ``NCOEF`` = 6 and 21 at 8, against the
specification's limit of 22. The filter's look-ahead is inside that figure,
and there is no room for a second level in the enable tree. ``trig_frac``
follows the strobe by at most 8 cycles.

Memories and the register file
------------------------------

Each channel has one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` behind the wrapper
``trg_record_ram``, as a ring of 256 records. The SRAM's own BIST inputs are
tied off (section Memory test reaches the array through the functional
port), ``A_BM`` is all ones and ``A_DLY`` is tied high. Read data appears about 5.3
ns after the clock at the slow corner, so it is captured by a register placed
at the data pins and used one cycle later. A record is read as two 32-bit
words, and reading the low word latches the high word for the following
read.

The host writes the shadow set into ``COEF[j]`` and then ``COMMIT``. The
commit passes into the core domain and is pipelined with equal depth to the
four tiles, whose active-set registers load in the same clock cycle. From the
commit's handshake until its write response, which comes only after the
load, the slave keeps ``awready`` and ``wready`` low.

Memory test
-----------

From release 1.3 the top holds a memory BIST controller, ``trg_mbist``,
which tests every address and every bit of the four SRAMs at the core clock.
The host starts it and reads its results through the register file
(*Albertite-TRG interface*, section Memory test registers). No port of the
macro is added or changed.

Algorithm. The test is March C- over two data backgrounds, solid and
checkerboard, with the four SRAMs tested side by side: the same operation
goes to all four in the same cycle. For a background B, "0" at address a is
the word B(a) and "1" is its complement. Solid: B(a) = 0. Checkerboard: bit
i of B(a) is a[0] XOR i[0], so even addresses hold 0xAAAA_AAAA_AAAA_AAAA and
odd ones 0x5555_5555_5555_5555 as "0". Each background runs the six
elements

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations at each address
     - Cycles
   * - 0
     - up
     - write 0
     - 256
   * - 1
     - up
     - read 0, write 1
     - 512
   * - 2
     - up
     - read 1, write 0
     - 512
   * - 3
     - down
     - read 0, write 1
     - 512
   * - 4
     - down
     - read 1, write 0
     - 512
   * - 5
     - up
     - read 0
     - 256

one operation a clock cycle, so a background takes 2,560 cycles (10N for
N = 256) and the test 5,120 operations in 5,120 consecutive ``clk`` cycles,
the solid background first. "Up" runs the addresses from 0 to 255 and "down"
from 255 to 0. BIST writes keep ``A_REN`` low, so no write is a
write-through. The test finds stuck-at faults, transition faults, two
addresses decoded as one, and coupling faults between a cell and the same
bit of the next word. The checkerboard background also finds coupling
between neighbouring bits of one word where the aggressor's write acts on
the victim after the word is written, which a solid background writes alike.
Neighbouring here means logical bit and address order. The SRAM's 2:1 column
multiplexer puts logical neighbours apart in the array, so the checkerboard
is a logical pattern, not a physical one. The fault models that the model
and the bench inject are defined in ``model/trg_mbist.py``.

The test takes its first operation from the start register and its results
through a pipeline of fixed depth, where W is the ``clk`` edge of the start's
``axi_clk`` handshake edge and k (0 to 5119) the operation:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - W+1
     - start register takes the start strobe, once (rising edge only)
   * - W+2
     - the sequencer runs; ``BUSY`` is set, and ``DONE``, ``FAIL`` and the
       results clear
   * - W+3+k
     - operation k in the registers that drive the four wrappers
   * - W+4+k
     - the SRAMs sample operation k
   * - W+5+k
     - the capture registers take a read's data
   * - W+6+k
     - compare register: read flag, mismatch, and the differing bits counted
       in two halves of 32
   * - W+7+k
     - result registers take a first failure
   * - W+5127
     - ``DONE`` is set and ``BUSY`` cleared, one edge after the last
       operation's results

So ``BUSY`` is 1 for 5,125 cycles and the test takes 5,127 ``clk`` cycles
from the handshake, 36.46 us at 140.625 MHz. A read flag travels with each
operation, so only reads are compared. ``DONE`` and ``BUSY`` change at
W+5127, between two ``axi_clk`` edges, so the register file samples them
one way in simulation and on silicon (the ``axi_clk`` edges fall on W+2n,
where a value that ``clk`` changes at the same edge would be taken new in a
zero-delay simulation and old on silicon, as its hold check requires).

Path to the arrays. The controller reaches each SRAM through its functional
port, behind a multiplexer in ``trg_record_ram`` that gives the controller
the SRAM's enable, write enable, address and write data while the test runs,
and reads through the capture register of the record writer at the SRAM's
data pins, the register that host reads use. The SRAM's own BIST port stays
tied off, for these reasons: the SRAM's Liberty times ``A_DOUT`` from
``A_CLK`` alone and gives ``A_BIST_EN`` no arc, so a read through the BIST
port, clocked on ``A_BIST_CLK``, would have no timed read path; the BIST
port needs a second clock pin on each SRAM and a second clock tree leaf to
balance against the first; the functional port's inputs had at least
1.6 ns of setup slack at the slow corner in release 1.2 (address 1.63 ns,
enables 2.51 ns, write data 5.05 ns, timed on the netlist and extraction of
run signoff-07), room for one multiplexer; and the functional port tests the pins, wrapper and
capture register that function uses. *Albertite-TRG floorplan*, section Top,
gives the placement that this choice asks for.

Compare and results. Every word of the test has all even bits equal and
all odd bits equal, so the controller sends each wrapper two data bits, the
even and the odd value, and each wrapper and comparator widens them to 64.
Each SRAM has a comparator beside its capture register, which keeps its
input straight from ``A_DOUT``: the test opens the register's clock gate for
its reads and adds no multiplexer there. The expected values travel two
stages behind the operation, and the address, element, background and read
flag three. For each SRAM the controller keeps, from the start until the
next start or a core reset:

* ``FAIL``: some read returned a word other than the expected one;
* the first failing read's address, element (1 to 5, since element 0 has no
  read) and background, and the number of bits (1 to 64) in which its word
  differed.

``DONE`` is common to the four SRAMs and is set after the last read's
compare. The test runs to its end whatever it finds. While ``DONE`` is 0,
the register file reads ``FAIL`` and the results as 0, so a host never sees
a partial result.

Other use while it runs. The controller owns the four SRAM ports while
``BUSY`` is 1. The channels, the qualifiers and the trigger run on as
usual, so ``trig_*`` are as they would be without a test. While ``BUSY`` is
1 the record writers drop any pending record and hold their ring pointers
and wrapped flags at 0, which takes priority over a record write, and a host
read of a record window completes at once with SLVERR. The slave decides a
record read on the same ``BUSY`` value that a status read at that edge
returns. The high word latch of the record windows sits in the slave, apart
from the capture registers, and the test leaves it as it was. So after a
test every ring is empty (``REC_PTR`` reads 0) and, in fault-free SRAMs,
every slot holds the checkerboard background's "0" word; records written
before the test are lost. Starting a test is the host's choice, so this loss
is expected. The full list of meeting cases is in *Albertite-TRG
interface*.

Scan shift. ``A_MEN`` of every SRAM is low while ``scan_en`` is high, so the
SRAMs see no access while the chains shift, although the flops that drive
their ports shift random states. This keeps the arrays as they were and
saves the accesses' current during shift.

Reset, clock and gating. The controller, its comparators and its results are
in the core reset domain and run on ``clk``: a core reset ends a test at
once and clears its results, and an AXI reset leaves it running. The start
strobe crosses from the AXI domain as the commit's does, as a synchronous
path, into a start register in the core reset domain, so an AXI reset never
cancels a start that the core has taken. The sequencer, the pipeline and
``BUSY`` and ``DONE`` sit behind a clock gate whose enable is the start
register, the sequencer's running state or the core reset, so it passes
every edge from W+2 to W+5127 and the pipeline is empty when it closes. The
result registers sit behind gates that open on an accepted start, on a
first failure or in the core reset, so an ignored start never touches them.
Every flop of the controller is a scan flop on the top's chains.

Reference model. ``model/trg_mbist.py`` runs the test on a model of the four
arrays with the same fault kinds, and gives each SRAM's results, the test's
cycles and the rings' contents afterwards. The bench's memory test cases
take their expected results from it.

Clock gating and power
----------------------

Release 1.0 drew 53.4 mW on the workload run at the typical corner (sign-off's
power check). The four tiles took 6.73 mW each and the SRAMs 0.04 mW, so the
top's own cells took 26.5 mW: flip-flops 18.0 mW, clock tree buffers 6.8 mW,
other cells 1.6 mW. Of the flip-flops' share, the deskew lines took 4.1 mW,
since all 16 stages shifted on every advance, and the input stage 1.5 mW.
Registers that change only on a host write, a burst end, a record write or a
host read took most of the rest, since they sat on the free-running clock and
reloaded their own value every cycle through an enable multiplexer. Release
1.1 gives most of those registers clock gates, and the spine registers load
only with valid. It adds no function, removes none, and leaves every output,
latency and register value as in 1.0 in every cycle; the only internal value
that differs is the one that the spine register and the tile inputs hold
between steps.

The workload (``+case=traffic +mode=workload``) streams 8,200 pairs at full
rate and then reads records back, so valid is high in 28% of its 29,300
cycles. The front end's samples change in every cycle, valid or not, and a
flip-flop whose clock is stopped low still draws power when its D input
toggles, since its master latch is open. So a gate saves most where the
register's input is quiet too: the record writers' groups and the settings
copies, whose inputs change only on their events, and the deskew ring only
once the spine register stops following invalid samples.

Rules
~~~~~

- Every gate is a ``trg_clock_gate`` whose test enable is ``scan_en``, so in
  ``shift`` mode every gate passes the clock, as before.
- A gate's enable is the load condition of the registers behind it, or of
  each of them ORed where several share it. A register that loads under a
  narrower condition keeps that condition inside the gate, so it loads in
  exactly the cycles in which it loaded in 1.0; in every other cycle its 1.0
  next state equals its present value, and the gate may close.
- Core reset below means the synchronized core reset, the net on the clear
  pins of the core's registers, and AXI reset the synchronized AXI reset;
  neither reset pin reaches a gate. From release 2.0 each gate takes the
  term from its own group's reset net (section Clocks, resets and modes). ``core_ready`` is the register on ``clk``
  that the synchronized core reset clears and that loads 1 at every edge, so
  it is low in reset and at the first edge after the release.
- A gate whose registers clear on the core reset opens while it is active.
  A reset that is already low when a simulation starts has no falling edge,
  so the gate must let clock edges through to clear the registers. The
  registers that keep their own load condition (the copies and the averages)
  use ``!core_ready`` instead, which also opens their gates at the first
  edge after the release, where 1.0 reloaded them.
- Each gate sits at the root of its group: its output drives only the
  registers of its group, through a subtree of its own that the tree builder
  makes below it. A closed gate so stops the group's leaf buffers as well as
  its flip-flops. No gate drives another gate.
- After ``shift`` mode every register holds scan data, so both resets must be
  applied before functional use, as in 1.0.

Groups
~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit, per channel unless said
     - Registers behind the gate
     - Gate enable
     - Clock
   * - Input stage, one gate a channel
     - spine register (20 bits)
     - registered valid, or core reset
     - ``clk``
   * - Deskew, 16 gates
     - entry k (20 bits)
     - advance and write pointer = k, or core reset
     - ``clk``
   * - Deskew, a gate of its own
     - write pointer (4 bits)
     - advance, or core reset
     - ``clk``
   * - Record writer
     - pending record: start index, peak, width, qualified (58 bits)
     - a burst end has loaded the qualifier register (``new_record``), or
       core reset
     - ``clk``
   * - Record writer
     - write address, write data, record pointer, wrap flag (81 bits)
     - write request (``write_go``), or core reset
     - ``clk``
   * - Record writer
     - capture register at the SRAM data pins (64 bits)
     - the SRAM read issued in the previous cycle (``capture_q``), or core
       reset
     - ``clk``
   * - Qualifier
     - copies of WMIN, WMAX, GMIN, GMAX on ``clk`` (64 bits)
     - settings written (below), or ``!core_ready``
     - ``clk``
   * - Tracker
     - copies of KMIN, KMAX, FRAC_HIGH, FRAC_LOW, TRK_TIMEOUT (40 bits)
     - settings written, or ``!core_ready``
     - ``clk``
   * - Tracker
     - floor and peak averages (40 bits)
     - advance, or settings written, or ``!core_ready``
     - ``clk``

*Settings written* is one register per channel on ``axi_clk`` in the register
file. It loads in every ``axi_clk`` cycle whether that cycle writes the
channel's block, and the AXI reset sets it to 1. It is high for the
``axi_clk`` cycle after each host write to the block, and through an AXI
reset, which returns the settings to their reset values, until the first
``axi_clk`` cycle after the release (section Clock gates and the resets).
The ``clk`` copies so load the new values at every ``clk`` edge while it is
high (two edges after a write, or three in the stretched cycle after a core
reset), as they did in 1.0 at every edge. After a core reset the copies and
the averages load at the edge at which ``core_ready`` is still low, which is
the cycle in which the averages take their initial values in 1.0, while the
settings in the AXI domain stay as the host wrote them. While ``TRK_EN`` is 0
the averages hold 256 x ``FLOOR_INIT`` and 256 x ``PEAK_INIT``: they reload
those on every advance, and the values change only at a settings write, an
AXI reset or a core reset, at each of which the gate opens.

The deskew ring's read address is a register on ``clk`` that loads at every
edge with (pointer after the edge - min(``DESKEW``, 16)) mod 16, where the
pointer after the edge is the pointer plus 1 if the edge is an advance. The
tap register loads min(``DESKEW``, 16) at the same edge as in 1.0, and tap 0
selects the spine register. The clamp comes before the subtraction, so that
17 and above act as 16, whose address is the write pointer itself: the entry
written 16 advances ago, which the next advance overwrites.

Registers that stay on the free-running clock: the west input registers,
the valid and enable registers, the deskew tap and read address (9 bits), the pending and
write-request flags, the start-fraction hold, the host read handshake, the
trigger state, the commit pipeline, the AXI slave, the register file, the
reset synchronizers (three from release 2.1), the sample port's wait flag
and the clock divider.

The register file stays ungated although its registers change only on host
writes (1.9 mW in release 1.0). With a gate for each channel's settings and
one for the coefficients, the tree builder put those five gates next to the
root of the ``axi_clk`` tree and balanced its free branches to the gated
ones, so that every AXI register was clocked about 0.3 ns later than in 1.0.
Timed flat over both clocks, the skew then read 0.653 ns against the
specification's 0.6 ns (run signoff-05). Without them it reads 0.556 ns on
the final layout (run signoff-06).

The west input registers stay ungated too. Behind a gate opened by
``smp_valid`` their clock came later than the mean arrival that the sample
ports' budget counts from, and hold repair put 63 buffers on the sample
inputs, which took the routed top over its utilization window (run
albertite_trg-12). The spine registers behind them load with valid, so the
deskew rings and tile inputs still see new samples only on steps.

The AXI reset sets *settings written* and clears the settings through the
registers' preset and clear pins. Sign-off times those pins for recovery and
removal only, and the paths on from them into the copies' gates and data
pins are class (b) of section Paths through clear arcs, timed by the layout
and by ``make check-clear-arcs``.

Result
~~~~~~

On the same workload, sign-off's power check reads 39.6 mW for release 1.1
(clean sign-off run signoff-06), against the goal of 45.0 mW. The tiles
take 6.667 mW each, a little less than before since their inputs now hold
between steps, and the top's own cells 12.9 mW against 26.5: flip-flops 7.6
mW, clock tree buffers 3.9 mW, clock gates 0.3 mW and other cells 1.2 mW.
The record *power-01* in ``runs/`` gives the figures by unit for both
releases.

RTL freeze
----------

Release 1.0 froze the RTL at commit ``109a51b``. Both levels were routed and
signed off on it, and from then on an RTL change needed a reason from a
report, a review or a failing test. At that freeze the die is 2124.00 x
1413.72 um (3,002,741 um2), 1.50 times as wide as it is tall. *Albertite-TRG
floorplan*, section Derivation of the sizes, derives it from the synthesized
areas of the tile at 58% and the top at 53% utilization. The sign-off limits
hold this outline as a goal on ``die_area_um2`` at each level: at most
3,002,742 um2 at the top and 372,762 um2 for the tile (508.32 x 733.32 um).

The freeze was lifted for release 1.1 alone, with the power breakdown of
release 1.0 (section Clock gating and power) as its reason, and for the
clock gating of the top alone: the tile's RTL is unchanged. The RTL is
frozen again at commit ``52d4d2c``, the last one to change ``rtl/``. The
outline is unchanged.

Release 1.2 changes no RTL. It is a timing ECO on release 1.1's routed top
(*Albertite-TRG floorplan*, section Routing), so the RTL stayed frozen at
``52d4d2c``.

The freeze was lifted for release 1.3 alone, for the memory test of the
SRAMs (section Memory test), whose plan, review and model came before the
RTL. The tile's RTL is unchanged. The top met timing at placement with the
new RTL (+0.41 ns of setup and +0.03 ns of hold in the flow's timing after
the clock tree, run albertite_trg-13), and the RTL is frozen again at
commit ``a77e0ce``, the last one to change ``rtl/``. That commit only made
an assertion wait for the first reset, after the tile's sign-off failed on
it; the synthesized netlist did not change. The outline is unchanged.

The freeze was lifted for release 1.4 alone, for ``TRIGGERED`` and
``REVISION`` (section Combine and trigger), whose specification and model
came before the RTL. The change is the patch ``eco/rtl.patch`` on the
frozen ``rtl/``, which stays at ``a77e0ce`` so that release 1.3's top is
built exactly as the ECO's start. The RTL is frozen again with the patch
as committed in ``1dc43fa``, and the testbench and its cases are locked
again as they stand at ``229ab33``, the commit that release 1.4 was signed
off from. The outline and every layer below Metal1 are unchanged.

The freeze was lifted for release 2.0 alone, for the reset groups' nets
and ``REVISION`` 2 (section Paths through clear arcs). The specification's
reset rule and the interface's rows for transfers across a reset were
written beside the RTL change, and the review's rows came after its first
form (*Design review*, rows RR-1 to RR-14); the model changed in
``REVISION`` alone, since the groups change no output in any cycle. Release 1.4's patch
became RTL in the same commit. The RTL is frozen again at ``d7e45ae``;
the top's bench, its cell models, the memory bench and its SRAM model and
the cases of releases 1.3 and 1.4 stay as release 1.4 signed them off, and
release 2.0's tests are new files (``tb/resets``, ``tests/cases/revision2``).
The outline is unchanged; the top's layout is new.

The freeze was lifted for release 2.1 alone, for the sample port's wait
after a core reset and ``REVISION`` 3 (section Clocks, resets and modes).
The specification and the interface's text were written first, the plan
was reviewed before any RTL (*Design review*, rows PU-1 to PU-13), and the
model and its cases came before the RTL, which is frozen again at
``384bbb6``. The analysis of the finding on release 2.0's RTL and netlists
(record powerup-01) ran beside that work and finished after the RTL had
been written. The tile's RTL is unchanged. The top's bench, its cell models,
the memory bench and its SRAM model, the reset bench and the cases of
releases 1.3, 1.4 and 2.0 stay as release 2.0 signed them off, and release
2.1's tests are new files (``tb/powerup``, ``tests/cases/powerup``,
``tests/cases/revision3``). The outline is unchanged; the top's layout is
new.

The freeze was lifted for release 2.2 alone, for two mends: the burst's end
at y = 0 (section Hysteresis) in the tile and the record read across a
three-edge core reset in the top's AXI slave (*Albertite-TRG interface*,
section Transfers across a reset). The specification, the model and the RTL
changed together in one commit, and the RTL is frozen again at
``311e693``; ``REVISION`` stays 3. Every committed case set and bench stays
as release 2.1 signed it off, and release 2.2's tests are a new file
(``tb/directed``). The outline, pins and grid are unchanged; both levels
are ECOs on release 2.1's layouts.

The freeze was lifted for release 2.3 alone, for the threshold tracker
(sections Peak follower, Hysteresis and Threshold tracker): with tracking on,
a burst now ends once the input is back at the level that it had before the
burst. The specification, the model and the RTL changed together, first in
``92c5e9c`` and then, for the top's timing, in ``26731f5``, where the RTL
is frozen again; ``REVISION`` stays 3. The tile's RTL is release 2.2's. The
locked benches and the cell and SRAM models stay as release 2.2 signed them
off; the case sets whose records the change moves (tracker, traffic and
core_reset at each revision) are written again from the model, every other
set is unchanged byte for byte, and release 2.3's tests are a new file
(``tb/settle``). The outline, pins and grid are unchanged; the tile is
release 2.2's layout and the top an ECO on release 2.1's.

The freeze was lifted for release 2.4 alone, for the area of the threshold
tracker's new operators, which took the top's rows over their ceiling
(*Albertite-TRG floorplan*, section Checks). The peak average's end step
and its step from y now share one subtraction, shift and addition, and the
floor's minimum step enters that addition's lowest bit; every register and
output is as in ``26731f5``, which ``make check-tracker-form`` proves by
induction. The RTL is frozen again at ``3ddcd13``; ``REVISION`` stays 3,
and the model, the cases, the locked benches and the settle and directed
runs stay as release 2.3 signed them off. The outline, pins and grid are
unchanged; the tile is release 2.2's layout and the top an ECO on release
2.1's with a last stage that recovers area.
