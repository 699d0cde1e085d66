Albertite-TRG interface
=======================

This document gives everything that is seen at the ports and registers of
``albertite_trg`` and of its channel tile ``trg_channel``. The function behind
them is in *Albertite-TRG specification*. Times are in clock edges of ``clk``
(7.111 ns) unless a row says ``axi_clk`` (14.222 ns).

Top-level ports
---------------

Every input is registered at its edge and every output comes straight from a
register at its edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Edge
     - Meaning
   * - ``clk``
     - in
     - north
     - Core clock, 140.625 MHz. Also the scan shift clock (25 MHz).
   * - ``rst_n``
     - in
     - north
     - Core reset, active low. Synchronized on both edges (two stages).
   * - ``smp_data[79:0]``
     - in
     - west
     - Sample pairs. Channel c, sample s at bits 20c+10s+9 to 20c+10s,
       two's complement; s = 0 is the earlier sample.
   * - ``smp_valid``
     - in
     - west
     - The pair on ``smp_data`` is valid in this cycle.
   * - ``trig_arm``
     - in
     - east
     - A rising edge arms the trigger (sampled every cycle).
   * - ``trig_strobe``
     - out
     - east
     - One-cycle pulse: a qualified burst end was found while armed.
   * - ``trig_index[31:0]``
     - out
     - east
     - Sample index of the end crossing. Valid with ``trig_strobe``, held
       until the next strobe.
   * - ``trig_mask[3:0]``
     - out
     - east
     - Channels whose qualified end fell on the trigger's step. Valid with
       ``trig_strobe``, held until the next strobe.
   * - ``trig_frac[5:0]``
     - out
     - east
     - Fraction of the end crossing, in 1/64 of a sample. Valid with
       ``trig_frac_valid``, held until the next one.
   * - ``trig_frac_valid``
     - out
     - east
     - One-cycle pulse, 1 to 8 cycles after ``trig_strobe``.
   * - ``s_axi_aclk``
     - out
     - north
     - ``axi_clk`` forwarded to the host, 70.3125 MHz.
   * - ``s_axi_aresetn``
     - in
     - north
     - AXI domain reset, active low. Synchronized on both edges (two stages
       of ``axi_clk``). From release 2.1 a second synchronizer on ``clk``
       tells the sample port when it is high (section Samples after a core
       reset).
   * - ``s_axi_awaddr[13:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in/in/out
     - north
     - Write address channel. Byte address; bits 1:0 are ignored.
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
       ``s_axi_wready``
     - in/in/in/out
     - north
     - Write data channel. Byte strobes are honoured on every register.
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out/out/in
     - north
     - Write response. OKAY (0) or SLVERR (2).
   * - ``s_axi_araddr[13:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in/in/out
     - north
     - Read address channel.
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``,
       ``s_axi_rready``
     - out/out/out/in
     - north
     - Read data channel. OKAY (0) or SLVERR (2).
   * - ``scan_en``
     - in
     - north
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - north
     - High in ``shift`` and ``capture`` mode: ``clk`` replaces ``axi_clk``
       and the reset synchronizers are bypassed.
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in/out
     - north
     - Scan chains. Bits 4c+3 to 4c belong to channel tile c, bits 23 to 16
       to the top. ``scan_out`` is low in the RTL; the chains are stitched
       after placement. Outside ``shift`` mode ``scan_out`` follows the
       last register of each chain and its value is of no account.

All AXI ports are timed against ``axi_clk`` as forwarded on ``s_axi_aclk``.

Channel tile ports
------------------

``trg_channel`` has all its ports on its north edge. Each input is registered
inside the tile next to its pin, and each output comes from a register there,
with two exceptions given in the table: ``rst_n`` and ``smp_in`` (which goes
straight into the tile's first gated register).

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - Core clock; the core reset after the top's synchronizer.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in/in/out
     - Scan enable (also the clock gates' test enable) and the tile's four
       chains.
   * - ``valid_in``
     - in
     - The top's registered ``smp_valid``. Its register inside the tile is the
       tile's advance enable.
   * - ``smp_in[19:0]``
     - in
     - The deskewed pair, earlier sample in bits 9:0. Taken by the tile input
       register on each advance.
   * - ``coef_in[12*NCOEF-1:0]``
     - in
     - Shadow coefficient set, coefficient j (1 to NCOEF) in bits 12j-1 to
       12j-12. Static between commits.
   * - ``coef_load``
     - in
     - One-cycle pulse: load ``coef_in`` into the active set at the next edge.
   * - ``release_shift[3:0]``
     - in
     - Follower release shift m, as programmed (clamped to 2 to 9 inside).
   * - ``thr_high[11:0]``, ``thr_low[11:0]``
     - in
     - Thresholds from the top's tracker, low already clamped to high. Taken
       by the tile's threshold register on each advance.
   * - ``env_y[11:0]``
     - out
     - Follower output y of the step.
   * - ``burst``
     - out
     - The channel is in a burst after this step.
   * - ``ev_start``, ``ev_end``
     - out
     - A burst starts or ends on this step.
   * - ``ev_half``
     - out
     - Bit 6 of the event's crossing quotient (0 without an event).
   * - ``frac_valid``, ``frac[5:0]``, ``frac_end``
     - out
     - One-cycle pulse with the low six bits of an event's crossing quotient,
       exactly four edges after the edge at which the tile output register
       loaded the event. ``frac_end`` is 1 for an end, 0 for a start.

The tile output registers (``env_y`` to ``ev_half``) load on the tile's
advance and hold between advances.

Register map
------------

The register file is 32 bits wide on a 14-bit byte address. Addresses are
word aligned. A read of an unmapped address returns 0 with OKAY, and a write
there is ignored with OKAY, as is a write to a read-only register. Fields not
listed read as 0.

Registers marked *core* read state of the core domain. While the core is in
reset, an access to them completes with SLVERR and has no effect. Every other
register lives in the AXI domain and always answers OKAY.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 18 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5447_0030 + NCOEF
     - Identification. [31:16] 0x5447 names the block, and software
       should identify it by these bits alone. [15:8] read 0. [7:4]
       ``REVISION``: 3 from release 2.1, 2 in release 2.0, 1 in release
       1.4, 0 in releases 1.0 to 1.3. [3:0] ``NCOEF``. At NCOEF 8 ``ID``
       reads 0x5447_0038.
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x0000_000F
     - [3:0] ``CH_EN``: channel c takes part in the trigger combine.
   * - 0x0008
     - ``STATUS``
     - RO
     - see fields
     - [0] ``CORE_RESET``: the core is in reset (from the AXI side's
       registered copy). [1] ``ARMED``. [2] ``COMMIT_BUSY``: a commit is in
       progress. [3] ``TRIGGERED`` (from release 1.4): set by the trigger
       strobe, cleared by the next arm edge that the trigger takes and by a
       core reset. ``ARMED`` and ``TRIGGERED`` read 0 while the core is in
       reset.
   * - 0x0010
     - ``COMMIT``
     - WO, *core*
     - --
     - Writing 1 to bit 0 (with ``wstrb[0]``) loads the shadow set into every
       tile. Other writes are ignored. Reads return 0.
   * - 0x0014
     - ``MBIST_CTRL``
     - WO, *core*
     - --
     - Writing 1 to bit 0 (with ``wstrb[0]``) starts the memory test unless
       one runs. Other writes, and a start while one runs, are ignored.
       Reads return 0.
   * - 0x0018
     - ``MBIST_STATUS``
     - RO, *core*
     - 0
     - [0] ``BUSY``: a test runs. [1] ``DONE``: a test has ended since the
       last start or core reset, and the results hold. [7:4] ``FAIL``: bit
       4+c is SRAM c's ``FAIL``; reads 0 while ``DONE`` is 0.
   * - 0x0020 + 4c
     - ``MBIST_RESULT[c]``
     - RO, *core*
     - 0
     - SRAM c (0 to 3). [31] ``FAIL``. For the first failing read: [7:0]
       address, [14:8] the number of bits in which the word differed (1 to
       64), [18:16] March element (1 to 5), [19] background (0 solid, 1
       checkerboard). Reads 0 while ``DONE`` is 0, and bits 30:0 read 0
       while ``FAIL`` is 0.
   * - 0x0040 + 4(j-1)
     - ``COEF[j]``
     - RW
     - 0
     - [11:0] shadow coefficient j, Q1.11, j = 1 to ``NCOEF``. Addresses for
       j above ``NCOEF`` (up to 8) read 0 and ignore writes.

Channel registers
~~~~~~~~~~~~~~~~~

Channel c (0 to 3) has its block at 0x0100 + 0x40·c.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``DESKEW``
     - RW
     - 0
     - [4:0] deskew d in steps; values above 16 act as 16.
   * - 0x04
     - ``RELEASE``
     - RW
     - 4
     - [3:0] follower release shift m; values below 2 act as 2, above 9 as 9.
   * - 0x08
     - ``TRK_CTRL``
     - RW
     - 0x0000_C400
     - [0] ``TRK_EN``: tracking on. [11:8] ``KMIN``, [15:12] ``KMAX``:
       bounds of the averaging shift.
   * - 0x0C
     - ``TRK_INIT``
     - RW
     - 0x0400_0040
     - [11:0] ``FLOOR_INIT``, [27:16] ``PEAK_INIT``: averages while tracking
       is off and after a core reset.
   * - 0x10
     - ``TRK_FRAC``
     - RW
     - 0x0000_4080
     - [7:0] ``FRAC_HIGH``, [15:8] ``FRAC_LOW``: threshold positions between
       the averages, in 1/256. While tracking is on, both thresholds are at
       least one above the floor average rounded up.
   * - 0x14
     - ``TRK_TIMEOUT``
     - RW
     - 0x0000_1000
     - [15:0] steps without a burst start after which the peak average also
       learns between bursts; 0 turns this off.
   * - 0x18
     - ``WIDTH``
     - RW
     - 0xFFFF_0001
     - [15:0] ``WMIN``, [31:16] ``WMAX``, in steps.
   * - 0x1C
     - ``GAP``
     - RW
     - 0xFFFF_0000
     - [15:0] ``GMIN``, [31:16] ``GMAX``, in steps.
   * - 0x20
     - ``REC_PTR``
     - RO, *core*
     - 0
     - [7:0] slot of the next record, [8] the ring has wrapped.
   * - 0x24
     - ``THRESH``
     - RO, *core*
     - 0
     - [11:0] high and [27:16] low threshold in the tile's threshold
       register now.

Record windows
~~~~~~~~~~~~~~

Channel c's ring of 256 records is read at 0x2000 + 0x800·c, record r at
offset 8r. Accesses to the windows are *core*. Writes are ignored with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Fields
   * - +0
     - [31:0] start index: sample index of the burst's start crossing.
       Reading this word latches the record's high word.
   * - +4
     - The high word latched by the most recent read of a low word (of any
       channel): [5:0] start fraction, [17:6] peak, [30:18] width in steps
       (saturated at 8191), [31] qualified.

The SRAM is not cleared by reset, so slots not yet written read whatever they
hold.

Memory test registers
~~~~~~~~~~~~~~~~~~~~~

The memory test is described in *Albertite-TRG specification*, section
Memory test. The host runs it so:

#. Write 1 to ``MBIST_CTRL``. The response is OKAY, or SLVERR if the core
   is in reset, and then nothing starts.
#. Poll ``MBIST_STATUS`` until ``BUSY`` reads 0. It reads 1 from the first
   read after the write response, and the test takes 36.46 us.
#. ``DONE`` 1 means the test ended: read ``MBIST_STATUS[7:4]``, and
   ``MBIST_RESULT[c]`` for each failing SRAM. ``DONE`` 0 means a core reset
   ended or cancelled it.

Let W be the ``clk`` edge of the ``axi_clk`` edge at which the start's write
handshake completes. The write's response follows as for any register
write. The stages of the test are given in *Albertite-TRG specification*,
section Memory test: ``BUSY`` is set and ``DONE``, ``FAIL`` and the results
clear at edge W+2, the SRAMs sample operation k at W+4+k (the last at
W+5123), and ``DONE`` is set and ``BUSY`` cleared at W+5127. A status read
returns the values that the core holds at the ``axi_clk`` edge that
registers its data, so the first status read that returns ``DONE`` is one
whose data is registered at W+5128. The test takes 5,127 ``clk`` cycles from
the handshake, 36.46 us at 140.625 MHz.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - The test meets
     - Outcome
   * - Samples while it runs
     - The channels, qualifiers and trigger run on: ``trig_*`` are as
       without a test.
   * - A burst end, or a record pending, while it runs
     - No record is written. At every edge from W+3 to W+5127, at which
       ``BUSY`` is 1, the record writers drop a pending record and load 0
       into their ring pointers and wrapped flags, ahead of any record
       write, so ``REC_PTR`` reads 0 during and after the test. A record
       write that the writer made before W+2 may be overwritten by the
       test.
   * - A host read of a record window while it runs
     - SLVERR at once, read data 0, no SRAM access, and the latched high
       word keeps its value. The slave decides on the ``BUSY`` value of the
       edge that registers the read's response, the value that a status read
       registered at that edge returns. A read whose response would be
       registered at W+5128 or later is served.
   * - A write to a record window while it runs
     - Ignored with OKAY, as at any time.
   * - A second start while it runs
     - Ignored; the write answers OKAY. A start whose strobe reaches the
       start register while ``BUSY`` is 1 (at an edge up to W+5127) is
       ignored; one that reaches it later starts a new test.
   * - A start after a test has ended
     - A new test: ``DONE``, ``FAIL`` and the results clear at its W+2.
   * - ``rst_n`` low in mid-test
     - Let T+1 be the first edge at which the core is in reset. The test
       ends there: ``BUSY``, ``DONE``, ``FAIL`` and the results clear, and
       the record writers take the SRAM ports back. The operations that the
       SRAMs sample up to edge T+1 are done and none after, so the one that
       the controller placed at T completes. The clear reaches the SRAM
       pins through ``BUSY`` and the multiplexers after T+1 and in time for
       T+2 (*Albertite-TRG specification*, section Paths through clear
       arcs, class b). ``DONE`` stays 0 until the next test.
   * - ``rst_n`` low between the handshake and W+2
     - The start is cancelled: the write may answer OKAY, and ``BUSY`` and
       ``DONE`` then read 0.
   * - ``s_axi_aresetn`` sampled low at W-2, the slave edge before the
       start's handshake
     - The host sees the handshake complete at W, since the slave's ready
       outputs were registered high before the reset, but the reset clears
       the start strobe before the start register takes it at W+1. Nothing
       starts, and the write's response is dropped. A host that resets the
       AXI domain takes a start without a response as not made and reads
       ``MBIST_STATUS``.
   * - ``s_axi_aresetn`` sampled low at W or later
     - The start is never cancelled. The test runs on and ends as usual,
       and the reset drops the write's response if it begins before the
       response. Accesses wait for the AXI domain to leave reset; ``DONE``
       and the results can then be read.
   * - An access in the first cycle after a core reset
     - The memory test registers are *core*: an access answers SLVERR if
       its handshake completes at R+3 or earlier, and is served from R+5 on
       (section Transfers across a reset). The first start that answers
       OKAY runs a full test.
   * - An access in the first cycle after an AXI reset
     - The first handshake (at RA+3) reads ``MBIST_STATUS`` as the core
       holds it, and a start there runs a test if none runs.
   * - ``test_mode`` high with ``scan_en`` low
     - No functional use. The controller runs on ``clk`` as in functional
       use, and the register file on ``clk`` through the test clock mux.
   * - ``scan_en`` high
     - Every flop of the controller, its comparators and results is on the
       top's scan chains and shifts. A test that runs is lost. ``A_MEN`` is
       held low, so the SRAMs see no access while the chains shift.
       Functional use after shift starts with both resets (section Resets),
       which clear the controller.

After a test every ring reads as empty (``REC_PTR`` 0, not wrapped), and in
a fault-free SRAM every slot holds the checkerboard background's "0" word:
reading record r returns 0xAAAA_AAAA for both words where r is even and
0x5555_5555 where r is odd. Records written before the test are lost.

Transfers and where requests meet
---------------------------------

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

The slave handles one transfer at a time. It asserts ``s_axi_awready`` and
``s_axi_wready`` together for one cycle once both ``s_axi_awvalid`` and
``s_axi_wvalid`` are high and it is idle, and ``s_axi_arready`` for one cycle
once ``s_axi_arvalid`` is high and it is idle. The ready outputs are
registered, so a handshake completes at the second ``axi_clk`` edge that sees
the valid signals. After the master takes a response at an ``axi_clk`` edge,
the next ready is registered high at the following ``axi_clk`` edge at the
earliest. ``s_axi_bvalid`` follows a register write at the next
``axi_clk`` edge, and ``s_axi_rvalid`` follows a register read at the next
edge. A record read gives ``s_axi_rvalid`` within 8 ``axi_clk`` cycles of
its handshake.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - A read and a write presented in the same cycle while idle
     - The write is taken first. The read follows once the write response
       has been accepted, and sees the written value. Whenever both are
       valid at an idle edge, the write goes first unless the read has
       already waited for one, so a read waits for one write at most and a
       write for one read.
   * - Record write and host read of the same channel's SRAM in one cycle
     - The write wins. The read is issued in the next cycle and sees the
       newly written record if it reads that slot. A read is delayed by one
       cycle at most.
   * - Commit and a later shadow write
     - From the commit's handshake until its write response, ``awready``
       and ``wready`` stay low, so no shadow write lands before the load.
   * - Commit and samples
     - The active sets of all four tiles load at the same ``clk`` edge,
       exactly six ``clk`` edges after the ``axi_clk`` edge of the commit's
       handshake. The write response follows at the next ``axi_clk`` edge.
       Which pairs use the new set is given in *Albertite-TRG
       specification*, section Coefficients.
   * - Two channels qualify on the same step
     - One strobe, with both in ``trig_mask``; index and fraction come from
       the lower-numbered channel.
   * - ``trig_arm`` rising edge while a trigger waits for its fraction
     - The arm is kept and takes effect in the cycle after
       ``trig_frac_valid``.
   * - ``trig_arm`` rising edge while a trigger waits for its fraction, and
       ``TRIGGERED``
     - ``TRIGGERED`` clears at the edge that takes the arm edge, before the
       trigger is armed again.
   * - Trigger strobe and an arm edge at the same edge
     - The strobe wins for ``TRIGGERED``, which stays 1. The arm edge is
       kept as during the wait, so ``ARMED`` and ``TRIGGERED`` both read 1
       once the fraction has been given. The next arm edge clears the flag.
   * - A status read and a change of ``ARMED`` or ``TRIGGERED``
     - A read whose data is registered at ``axi_clk`` edge A returns the
       flags as the ``clk`` edges before A left them. A change at the
       ``clk`` edge that is A itself shows in the next read. (A
       zero-delay simulation, where ``axi_clk`` rises just after ``clk``,
       shows it at A already.)

Resets
~~~~~~

Let R be the first ``clk`` edge that samples ``rst_n`` high, and RA the first
``axi_clk`` edge that samples ``s_axi_aresetn`` high. ``rst_n`` must be
sampled low at three ``clk`` edges at least (T, T+1 and T+2), so that an
``axi_clk`` edge falls inside the core's reset at both phases of the
divider. A shorter pulse is outside the specification: the AXI side can miss
it, and a pending commit or record read can then stay unanswered.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Outcome
   * - ``rst_n`` sampled low at edge T
     - The core is in reset from edge T+1: every pipeline, tracker, qualifier,
       record pointer, the sample index and the trigger state clear, and
       outputs go low. A ``trig_strobe`` or ``trig_frac_valid`` pulse raised
       at T+1 is cut short by the clear, so the timebase samples it low at T+2
       and never sees it. Samples and ``trig_arm`` are ignored. The AXI side
       sees the core in reset from its next ``axi_clk`` edge on. Configuration
       and the shadow set keep their values. The active coefficient sets
       clear to 0, so Q is 0 until the next commit. A pending record read or commit
       completes with SLVERR, and the commit does not load. A status read
       registered at the first ``axi_clk`` edge after T+1 still returns
       ``CORE_RESET`` 0, and its ``ARMED`` and ``TRIGGERED`` are 0 whether
       that edge is T+2 or T+3. Reads executed from the next edge to R+3
       return ``CORE_RESET`` 1 and both flags 0. (Until release 1.4 the flags
       could read either value at T+2; see the table below.)
   * - ``rst_n`` released
     - The core leaves reset at edge R+1. The first pair taken is the one
       presented with ``smp_valid`` at edge R+2 if ``s_axi_aresetn`` is
       sampled high at R, and otherwise the one at S+2 (section Samples
       after a core reset). The first ``trig_arm``
       edge counted is one sampled at R+2 or later. The arm register reads 0
       through the reset, so ``trig_arm`` held high through it counts as an
       edge sampled at R+2. The averages hold the
       programmed initial values from edge R+2. The AXI clock divider is held
       low at R+2, so at both phases the ``axi_clk`` edges after it fall at
       R+3, R+5 and on. The AXI side's register samples ``core_ready``, which
       rises at R+2, at R+3, so ``CORE_RESET`` reads 0 in reads executed from
       R+5 on and a *core* access is served if its handshake completes at R+5
       or later.
   * - ``s_axi_aresetn`` sampled low at ``axi_clk`` edge TA
     - The AXI domain is in reset from edge TA+1: the slave drops any
       transfer without a response, its ready and valid outputs are low, the
       register file returns to its reset values, the latched high word of
       the record windows clears to 0 and a commit that has not loaded is
       cancelled. The core keeps running and goes on taking pairs. The
       settings that the channels read directly take their reset values
       from the ``clk`` edge after TA+1, the core's copies one edge later.
   * - ``s_axi_aresetn`` released
     - The AXI domain leaves reset at RA+1. The first handshake completes at
       ``axi_clk`` edge RA+3 at the earliest.
   * - Both resets at once
     - Each acts as above, and the sample port waits until S+2 (section
       Samples after a core reset).

A commit's handshake at ``axi_clk`` edge W loads at ``clk`` edge W+6. An AXI
reset cancels it when the AXI domain is in reset at or before W+5, that is
when TA is W+2 or earlier. With TA = W+4 the load happens at W+6 and the
reset drops the response. A core reset that begins at or before W+6 cancels
it and the response is SLVERR.

Samples after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The channels' settings live in the AXI domain, and its registers hold
unknown values from power-up until the AXI reset has acted. The core's
copies of the settings load them at edge R+1, and the channels read the
others directly. So each core reset makes the sample port wait until the
core has seen ``s_axi_aresetn`` high, through a two-stage synchronizer on
``clk``. Let S be the first ``clk`` edge at or after R that samples
``s_axi_aresetn`` high. A pair presented at edge E is taken if E >= R+2 and
E >= S+2. With ``s_axi_aresetn`` high at R, as after a core reset alone,
the first pair is the one at R+2, as in release 2.0. Once S has passed the
port does not wait again until the next core reset, so an AXI reset that
begins later never stops it. The rule counts ``clk`` edges only and is the
same at both phases of ``axi_clk``. Pairs presented before the first one
taken are dropped and not counted, so the sample index counts from the
first pair taken (*Albertite-TRG specification*, section Numbering).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Sequence
     - First pair taken
     - Settings the channels use until the host's first write
   * - Core reset alone, ``s_axi_aresetn`` high at R
     - R+2
     - The host's, which the copies load again at R+1.
   * - Power-up in the order below, or both resets in mid-traffic with
       ``rst_n`` released first (S > R)
     - S+2
     - The reset values. The copies load them at every ``clk`` edge while
       the AXI domain is in reset, so they hold them well before S+2.
   * - Both resets in mid-traffic, ``s_axi_aresetn`` released first or at
       the same edge (S = R)
     - R+2
     - The reset values, which the AXI reset set while the core was in
       reset.
   * - AXI reset alone in mid-traffic, or one that begins after S
     - The port does not stop.
     - The host's until the clear after TA+1. The settings that the
       channels read directly (deskew tap, ``TRK_EN``, ``FLOOR_INIT``,
       ``PEAK_INIT``, ``RELEASE``, ``CH_EN``) take their reset values
       from the ``clk`` edge after TA+1, and the copies one edge later.

At power-up both resets are low from the start, ``rst_n`` is released
first and ``s_axi_aresetn`` after edge R+5, as *Albertite-TRG integration
notes*, section Resets, gives. On silicon the divider runs from power-up,
so an ``axi_clk`` edge samples the AXI reset while the core is in reset and
the AXI reset acts by edge T+3; the wait then only delays the first pair
to S+2. In a four-state simulation the divider has no known value until
the core reset ends and ``axi_clk`` starts at R+3, so the AXI reset acts
only if ``s_axi_aresetn`` is still low at R+3, that is with S >= R+4.
Earlier releases of ``s_axi_aresetn`` are outside the power-up order: the
settings can then stay unknown in simulation. A host that asserts
``s_axi_aresetn`` only after ``rst_n`` has been released is outside it on
silicon too, since the port may then open at R+2 before the AXI reset has
acted.

In ``shift`` and ``capture`` mode (``test_mode`` high) the reset
synchronizers are bypassed, so ``rst_n`` and ``s_axi_aresetn`` would act at
once on their domains, and both are held high. Both stages of each
synchronizer hold scan data when ``test_mode`` falls, and each group's
clear then follows the second stage, so groups can enter or leave reset at
that edge. Functional use therefore starts with this sequence:

#. ``scan_en`` low, then ``test_mode`` low, with ``clk`` running.
#. ``rst_n`` and ``s_axi_aresetn`` low, ``rst_n`` for at least three
   ``clk`` edges.
#. Both released in the power-up order, ``rst_n`` first (*Albertite-TRG
   integration notes*, section Resets).

The sample port's wait flag holds scan data too when ``test_mode`` falls;
the core reset of this sequence sets it, and its synchronizer is flushed
while ``s_axi_aresetn`` is low.

Transfers across a reset
~~~~~~~~~~~~~~~~~~~~~~~~

The slave's edges are ``axi_clk`` edges, each named by the ``clk`` edge that
it follows, so that they lie two ``clk`` edges apart; TA+1 and RA+3 below
count ``axi_clk`` edges, as in section Resets. A read's handshake
completes at edge H; the read executes at E = H+2, where a register read's
data is registered and ``s_axi_rvalid`` rises; a record read's low word
waits there for the SRAM. A write's handshake completes at edge H, and it
executes at E = H+2, where a register write lands and ``s_axi_bvalid``
rises. For the core reset, T is the ``clk`` edge that samples ``rst_n`` low
and C the first ``axi_clk`` edge at or after T+2: C is T+2 or T+3 by the
divider's phase. ``CORE_RESET`` reads 1 in reads executed from C+2 to R+3,
and a *core* access answers SLVERR if its handshake completes from C+2 to
R+3. After the release the slave's edges fall at R+3, R+5 and on, so reads
executed from R+5 on return ``CORE_RESET`` 0, and *core* accesses whose
handshake completes from R+5 on are served (section Resets). For the AXI
reset, TA is the ``axi_clk`` edge that samples ``s_axi_aresetn`` low.
Every row holds for both phases of ``axi_clk`` against T, and at full rate and
one cycle in N alike, since no transfer depends on ``smp_valid``. Each
transfer is answered exactly once, or, where the AXI reset drops it, not at
all.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Transfer and reset
     - Outcome
   * - Register read of an AXI-domain register (``ID``, ``CTRL``,
       ``STATUS``, the shadow set, channel settings), core reset at any
       offset
     - OKAY with the register's value at E. ``STATUS`` gives
       ``CORE_RESET`` 1 if C+2 <= E <= R+3, else 0. ``ARMED`` and
       ``TRIGGERED`` read as the core left them before T+2 if E <= T+1, 0
       if T+2 <= E <= R+3, and as the trigger holds them from E = R+5 on.
       ``COMMIT_BUSY`` is the slave's own.
   * - Read of a *core* register (``REC_PTR``, ``THRESH``,
       ``MBIST_STATUS``, ``MBIST_RESULT``, a record's high word), core reset
       at any offset
     - SLVERR with data 0 if C+2 <= H <= R+3. Otherwise OKAY at E, with the
       core's values before the reset if E <= T+1, and the core's reset values
       if T+3 <= E and H < C+2 (``REC_PTR`` 0, ``THRESH`` 0, ``MBIST_STATUS``
       0, ``MBIST_RESULT`` 0). Where E is T+2 the data is of no account: each
       bit may read either value, since the reset's clears reach the read data
       late in that cycle (a zero-delay simulation shows the reset values).
       From H = R+5 on the core's present values are read. A record's high
       word is the slave's latched copy and reads as latched.
   * - Record read (low word), core reset at any offset
     - SLVERR with data 0 at E if C+2 <= H <= R+3. Otherwise the read starts
       its wait at E and looks at each later ``axi_clk`` edge, E+2, E+4 and so
       on: it completes OKAY with the record, and latches the high word, at
       the first of them that sees the channel's read done, if that edge is
       T+1 or earlier. A done that the writer gives at T+1 or later is lost to
       the reset; the read then completes with SLVERR, data 0 and no latch, at
       the first of its edges from C+2 on, which is the later of E+2 and C+2.
       A memory test that runs at E gives SLVERR at E as before.
   * - Register write to an AXI-domain register, core reset at any offset
     - Lands at E with OKAY. The core's copies of channel settings load it
       as *Albertite-TRG specification*, section Groups, gives for
       *settings written*, or, while the core is in reset, at its end. The
       settings that the channels read directly are used from the ``clk``
       edge after E, except ``RELEASE``, which the tile registers at its pin
       on each step, so the follower uses a new m from the second step after
       E.
   * - Write to a *core* register (``COMMIT``, ``MBIST_CTRL``), core reset
       at any offset
     - SLVERR and no effect if C+2 <= H <= R+3. A commit whose handshake
       is at W loads at W+6 and answers OKAY unless the core reset begins
       at or before W+6 (T <= W+5), which cancels it with SLVERR, as
       section Resets gives. A commit whose handshake lies outside C+2 to
       R+3 answers, OKAY or SLVERR, at the fourth ``axi_clk`` edge after W:
       W+8, or W+9 where the long cycle after a core reset falls in between.
       A memory test started at H with H <= C is cancelled by a core reset
       as in section Memory test registers.
   * - Any transfer, AXI reset sampled at TA
     - A transfer whose response has not been accepted by edge TA+1 is
       dropped with no response: ``s_axi_bvalid``, ``s_axi_rvalid`` and the
       ready outputs are low from TA+1. A handshake completes again at
       RA+3 at the earliest. A record read in flight leaves the channel's
       SRAM port at its next ``clk`` edge with no record lost or written.
       The latched high word clears, so a high word read before the first
       low word read after the reset returns 0 with OKAY.
   * - Settings write and an AXI reset
     - A write executed at E <= TA+1 lands and is then replaced by the
       reset value at TA+1; one executed later does not exist, since the
       reset drops it. The core's copies load the register's values at the
       two ``clk`` edges after E, and the reset values at every ``clk`` edge
       from the one after TA+1 until the first ``axi_clk`` cycle after the
       release, so they end with the reset values. No record, pointer or
       core state other than those copies changes.
   * - Commit and an AXI reset
     - The load is cancelled when the AXI domain is in reset at or before
       ``clk`` edge W+5, that is with TA at W+2 or earlier, and the shadow
       set returns to its reset values. With TA = W+4 the load happens at
       W+6 and the reset drops the response.

The slave's read data register and its latched high word load only where
the slave answers a read. Their value at any other edge is of no account,
and so is the read data of a *core* register's fields in a read executed
at T+2, as the rows above give; *Albertite-TRG specification*, section
Paths through clear arcs, counts them in class (c). ``STATUS`` is not among
them: its flags read 0 from E = T+2 to R+3.

The rows are given in the order of a zero-delay simulation, in which
``axi_clk`` rises just after ``clk`` and a slave edge takes a value that
``clk`` changes at that same edge. Silicon takes the old value there, as
section Transfers and where requests meet says for status reads. Two cases
in the rows differ on silicon:

* A status read executed at E <= T+1 where ``ARMED`` or ``TRIGGERED``
  changes at E itself, for example an arm edge taken at E = T+1. The
  simulation returns the new value and silicon the old one.
* A record read whose done the writer gives at one of the slave's edges.
  Silicon sees the done at the next slave edge. With the done given at a
  slave edge T, the simulation completes the read OKAY at T, while silicon
  looks again at T+2, after the clear, and answers SLVERR at C+2.

``CORE_RESET`` is not among them. The AXI side's register samples
``core_ready``, which the clear changes after T+1 and which rises at R+2,
never a slave edge, and a simulation takes it at the same edges as silicon.

Every row also relies on a clear reaching each register of another domain,
each port, SRAM pin and clock gate after the edge at which it falls and
before the next edge that samples it. *Albertite-TRG specification*,
section Paths through clear arcs, gives the rule that makes this hold, and
``make check-clear-arcs`` times each such path at both corners.
