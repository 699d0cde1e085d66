// Directed runs of albertite_trg: a burst's end on a quiet input with tracking on, at y = 0 on a low threshold
// of 0 with tracking off and at y = 0 on a low threshold above 0, and a record read across a core reset
`timescale 1ns / 1ps

module albertite_trg_directed_tb;

  localparam int MAX_PAIRS = 4096;
  localparam int MAX_ERRORS = 40;
  localparam int AXI_TIMEOUT = 40;
  localparam int SETTLE_CYCLES = 64;
  localparam int NCOEF = 8;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_STATUS = 14'h0008;
  localparam logic [13:0] ADDR_COMMIT = 14'h0010;
  localparam logic [13:0] ADDR_COEF = 14'h0040;
  localparam int OFFSET_RELEASE = 'h04;
  localparam int OFFSET_TRK_CTRL = 'h08;
  localparam int OFFSET_TRK_INIT = 'h0C;
  localparam int OFFSET_TRK_FRAC = 'h10;
  localparam int OFFSET_WIDTH = 'h18;
  localparam int OFFSET_GAP = 'h1C;
  localparam int OFFSET_REC_PTR = 'h20;
  localparam int OFFSET_THRESH = 'h24;
  localparam logic [31:0] ID_REVISION3 = 32'h5447_0038;

  // Windowed Hilbert set for NCOEF 8: round(4096 / (pi (2j-1)) (0.54 + 0.46 cos(pi (2j-1) / 32)))
  localparam logic [11:0] COEFFICIENTS [NCOEF] = '{12'd1301, 12'd426, 12'd247, 12'd167, 12'd121, 12'd90,
                                                   12'd68, 12'd51};

  // Stimulus: zeros, a tone of round(amplitude sin(0.9 n)) from its first sample n = 0, zeros
  localparam int LEAD_PAIRS = 100;
  localparam int TONE_PAIRS = 100;
  localparam real TONE_STEP = 0.9;

  // burst_end: TRK_INIT, RELEASE and TRK_CTRL of every channel, and the stream's length
  localparam logic [31:0] BURST_TRK_INIT = 32'h0190_0000;
  localparam logic [31:0] BURST_RELEASE = 32'd6;
  localparam logic [31:0] BURST_TRK_CTRL = 32'h0000_4001;
  localparam int BURST_PAIRS = 2000;

  // The reference model gave these for the burst_end stimulus, the same in every channel;
  // tb/directed/burst_end_expect.py prints them. Peak 463, width 498, start index 184 and fraction 12
  // (high threshold 1 at the start), end at step 591, where y falls from 1 to 0 below the low threshold
  // of 1, so a = 0 and q = 0. The peak average learns the peak once, on the step after the end step, so
  // THRESH reads high 14 and low 7 after the tail.
  localparam logic [63:0] BURST_RECORD = 64'h87C8_73CC_0000_00B8;
  localparam int BURST_END_STEP = 591;
  localparam logic [31:0] BURST_END_INDEX = 32'd1180;
  localparam logic [5:0] BURST_END_FRACTION = 6'd0;
  localparam logic [31:0] BURST_THRESH = 32'h0007_000E;

  // end_at_zero: the tone on channel 0 alone, tracking off and FRAC_LOW 0, so that the low threshold is 0
  // through the burst and y ends it at 0; a write of FLOOR_INIT 3 raises the low threshold to 3 at the end
  // step itself. Only bursts of 256 to 512 steps with no burst before them qualify.
  localparam logic [31:0] ZERO_TRK_INIT = 32'h0190_0000;
  localparam logic [31:0] ZERO_TRK_INIT_END = 32'h0190_0003;
  localparam logic [31:0] ZERO_RELEASE = 32'd6;
  localparam logic [31:0] ZERO_TRK_FRAC = 32'h0000_0080;
  localparam logic [31:0] ZERO_TRK_CTRL = 32'h0000_4000;
  localparam logic [31:0] ZERO_WIDTH = 32'h0200_0100;
  localparam logic [31:0] ZERO_GAP = 32'hFFFF_FFFF;
  localparam int ZERO_PAIRS = 700;

  // The reference model gave these for the end_at_zero stimulus: y falls from 1 to 0 at the end step,
  // whose low threshold is 3 where the step before's is 0, so a = 1, b = 3 and q = 32
  localparam int ZERO_END_STEP = 591;
  localparam logic [31:0] ZERO_END_INDEX = 32'd1180;
  localparam logic [5:0] ZERO_END_FRACTION = 6'd32;
  localparam logic [63:0] ZERO_RECORD = 64'h87AC_73F7_0000_00C6;
  localparam logic [31:0] ZERO_THRESH = 32'h0003_00C9;

  // A TRK_INIT write executed at the edge that samples pair p+K+6 reaches the averages at the next edge,
  // and step p is the first step whose thresholds it changes (*Albertite-TRG specification*, sections
  // Threshold tracker and Groups; *Albertite-TRG interface*, section Transfers across a reset)
  localparam int ZERO_WRITE_PAIR = ZERO_END_STEP + NCOEF + 6;

  // zero_low: TRK_CTRL with TRK_EN 0, FLOOR_INIT 0 and FRAC_LOW 0 on every channel, so that the low
  // threshold is 0 through the burst, the tone on all four channels, zeros after it and no register
  // write after the first pair: y = 0 alone ends the burst, with a = 1 and b = 1, so q = 64
  // The reference model gave these for the zero_low stimulus, the same in every channel;
  // tb/directed/zero_low_expect.py prints them
  // peak 463, width 491, start index 198, start fraction 55, qualified 1
  // high threshold 200 and low threshold 0 through the burst, y 1 at the step before the end step and 0 at it
  localparam logic [31:0] ZERO_LOW_TRK_INIT = 32'h0190_0000;
  localparam logic [31:0] ZERO_LOW_RELEASE = 32'd6;
  localparam logic [31:0] ZERO_LOW_TRK_FRAC = 32'h0000_0080;
  localparam logic [31:0] ZERO_LOW_TRK_CTRL = 32'h0000_4000;
  localparam int ZERO_LOW_PAIRS = 1000;
  localparam logic [63:0] ZERO_LOW_RECORD = 64'h87AC_73F7_0000_00C6;
  localparam int ZERO_LOW_END_STEP = 591;
  localparam logic [31:0] ZERO_LOW_END_INDEX = 32'd1181;
  localparam logic [5:0] ZERO_LOW_END_FRACTION = 6'd0;
  localparam logic [31:0] ZERO_LOW_THRESH = 32'h0000_00C8;
  localparam logic [31:0] ZERO_LOW_STATUS = 32'h8;

  // record_read_reset: tracking off, channel 1 at a lower amplitude so that its high word differs
  localparam logic [31:0] READ_TRK_INIT = 32'h0190_0000;
  localparam int READ_PAIRS = 500;

  // The reference model gave these for the record_read_reset stimulus, slot 0 of channels 0 and 1
  localparam logic [63:0] READ_RECORD0 = 64'h81E8_73F7_0000_00C6;
  localparam logic [63:0] READ_RECORD1 = 64'h81D4_5710_0000_00C7;

  // The timebase samples the strobe 13+K edges after the edge that samples the end step's pair
  localparam int STROBE_LATENCY = 13 + NCOEF;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [79:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        trig_arm = 1'b0;
  logic        trig_strobe;
  logic [31:0] trig_index;
  logic [3:0]  trig_mask;
  logic [5:0]  trig_frac;
  logic        trig_frac_valid;
  logic        s_axi_aclk;
  logic        s_axi_aresetn = 1'b0;
  logic [13:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [13:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  albertite_trg dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .trig_arm       (trig_arm),
    .trig_strobe    (trig_strobe),
    .trig_index     (trig_index),
    .trig_mask      (trig_mask),
    .trig_frac      (trig_frac),
    .trig_frac_valid(trig_frac_valid),
    .s_axi_aclk     (s_axi_aclk),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clock
  real period_ns = 7.111;

  initial begin
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Edge bookkeeping: the pins, the stream and the monitors act at the falling edge of clk, where
  // edges is the number of the rising edge just passed, so a value set there is sampled at
  // edges + 1. The main sequence acts an eighth of a period later. An axi_clk edge is named by the
  // clk edge that it follows.
  int unsigned edges = 0;
  int unsigned last_axi_edge = 0;
  bit axi_level = 1'b0;
  bit axi_rise = 1'b0;

  always @(posedge clk) edges <= edges + 1;

  // One block does the falling edge's work, and the main sequence waits on a delay, not on a
  // named event: one simulator woke an event's waiters before the block that raised it had run.
  task automatic wait_tick();
    @(negedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic wait_ticks(input int count);
    repeat (count) wait_tick();
  endtask

  task automatic wait_edge(input int unsigned target);
    while (edges < target) wait_tick();
  endtask

  task automatic wait_axi_edge();
    do wait_tick(); while (!axi_rise);
  endtask

  // Verdict: every mismatch is shown, and the last line names the case and its first mismatch
  string case_name = "";
  string first_reason = "";
  int errors = 0;
  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("PASS %s", case_name);
      $display("BENCH PASS");
    end else begin
      $display("FAIL %s: %s%s", case_name, first_reason,
               errors > 1 ? $sformatf(" (%0d mismatches)", errors) : "");
      $display("BENCH FAIL %0d mismatches", errors);
      $error("%s: %0d mismatches", case_name, errors);
    end
    $finish;
  endtask

  task automatic fail(input string reason);
    if (finished) return;
    if (errors == 0) first_reason = reason;
    errors++;
    $display("mismatch: %s (clk edge %0d)", reason, edges);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  function automatic string response_name(input logic [1:0] response);
    if (response === OKAY) return "OKAY";
    if (response === SLVERR) return "SLVERR";
    return $sformatf("resp %b", response);
  endfunction

  int unsigned watchdog_limit = 100000;

  initial begin
    wait (edges >= watchdog_limit);
    fail($sformatf("watchdog after %0d clk cycles", watchdog_limit));
    finish_run();
  end

  // Reset pins, changed at the falling edge before the clk edge named
  int unsigned pin_core_low = 0;
  int unsigned pin_core_high = 0;
  int unsigned pin_axi_high = 0;

  task automatic drive_pins();
    if (edges + 1 == pin_core_low) rst_n = 1'b0;
    if (edges + 1 == pin_core_high) rst_n = 1'b1;
    if (edges + 1 == pin_axi_high) s_axi_aresetn = 1'b1;
  endtask

  // Forwarded clock: it toggles at every clk edge, but the end of a core reset holds it low at R+2
  // and it rises at R+3
  bit divider_monitor = 1'b0;
  bit aclk_previous = 1'b0;
  int unsigned release_edge = 0;

  task automatic check_divider();
    if (divider_monitor) begin
      if (edges == release_edge + 2) begin
        if (s_axi_aclk !== 1'b0) fail($sformatf("s_axi_aclk not held low at R+2 (R=%0d)", release_edge));
      end else if (edges == release_edge + 3) begin
        if (s_axi_aclk !== 1'b1) fail($sformatf("s_axi_aclk does not rise at R+3 (R=%0d)", release_edge));
      end else if (s_axi_aclk === aclk_previous || $isunknown(s_axi_aclk)) begin
        fail("s_axi_aclk missed a clk edge");
      end
    end
    aclk_previous = s_axi_aclk;
  endtask

  // AXI ports as the next clk edge samples them, taken late in each cycle
  logic snap_arvalid = 1'b0;
  logic snap_arready = 1'b0;
  logic snap_rvalid = 1'b0;
  logic snap_rready = 1'b0;
  logic snap_awvalid = 1'b0;
  logic snap_awready = 1'b0;
  logic snap_wvalid = 1'b0;
  logic snap_wready = 1'b0;
  logic snap_bvalid = 1'b0;
  logic snap_bready = 1'b0;
  logic [31:0] snap_rdata = '0;
  logic [1:0] snap_rresp = '0;
  logic [1:0] snap_bresp = '0;

  always @(negedge clk) begin
    #(period_ns / 4.0);
    snap_arvalid = s_axi_arvalid;
    snap_arready = s_axi_arready;
    snap_rvalid = s_axi_rvalid;
    snap_rready = s_axi_rready;
    snap_awvalid = s_axi_awvalid;
    snap_awready = s_axi_awready;
    snap_wvalid = s_axi_wvalid;
    snap_wready = s_axi_wready;
    snap_bvalid = s_axi_bvalid;
    snap_bready = s_axi_bready;
    snap_rdata = s_axi_rdata;
    snap_rresp = s_axi_rresp;
    snap_bresp = s_axi_bresp;
  end

  // Handshake monitor. A ready or valid output seen before edge N was registered at the axi_clk
  // edge before N, and a response is named by that edge.
  bit axi_monitor = 1'b0;
  int unsigned axi_prev = 0;
  int unsigned ar_handshakes = 0;
  int unsigned aw_handshakes = 0;
  int unsigned r_answers = 0;
  int unsigned b_answers = 0;
  int unsigned last_ar_edge = 0;
  int unsigned last_aw_edge = 0;
  int unsigned last_arready_edge = 0;
  int unsigned last_r_edge = 0;
  int unsigned last_b_edge = 0;
  logic [31:0] last_r_data = '0;
  logic [1:0] last_r_resp = '0;
  logic [1:0] last_b_resp = '0;
  int reads_open = 0;
  int writes_open = 0;

  task automatic check_axi_edge(input int unsigned edge_number);
    if ($isunknown({snap_arready, snap_awready, snap_wready, snap_rvalid, snap_bvalid})) begin
      fail($sformatf("AXI ready or valid unknown before axi_clk edge %0d", edge_number));
    end
    if (snap_rvalid === 1'b1 && snap_rready) begin
      r_answers++;
      last_r_edge = axi_prev;
      last_r_data = snap_rdata;
      last_r_resp = snap_rresp;
      if (reads_open == 0) fail($sformatf("read answered at axi_clk edge %0d with no read open", axi_prev));
      reads_open = 0;
    end
    if (snap_bvalid === 1'b1 && snap_bready) begin
      b_answers++;
      last_b_edge = axi_prev;
      last_b_resp = snap_bresp;
      if (writes_open == 0) fail($sformatf("write answered at axi_clk edge %0d with no write open", axi_prev));
      writes_open = 0;
    end
    if (snap_awready !== snap_wready) fail($sformatf("awready and wready differ before edge %0d", edge_number));
    if (snap_arready === 1'b1) last_arready_edge = axi_prev;
    if (snap_arvalid && snap_arready === 1'b1) begin
      ar_handshakes++;
      last_ar_edge = edge_number;
      if (reads_open + writes_open != 0) fail($sformatf("read handshake at edge %0d with a transfer open", edge_number));
      reads_open = 1;
    end
    if (snap_awvalid && snap_wvalid && snap_awready === 1'b1) begin
      aw_handshakes++;
      last_aw_edge = edge_number;
      if (reads_open + writes_open != 0) fail($sformatf("write handshake at edge %0d with a transfer open", edge_number));
      writes_open = 1;
    end
  endtask

  // AXI master. The axi_clk edge after A is A+2, but for the one at R+3 after a core reset. A
  // transfer planned for handshake edge h is presented just after the edge two before h, which
  // registers the ready that h takes; h 0 presents it at the next edge. The results of the last
  // transfer are in xfer_*.
  int unsigned xfer_handshake = 0;
  int unsigned xfer_answer_edge = 0;
  int unsigned xfer_answers = 0;
  logic [31:0] xfer_data = '0;
  logic [1:0] xfer_resp = '0;

  function automatic int unsigned next_axi(input int unsigned axi_edge);
    return (axi_edge == release_edge) ? release_edge + 3 : axi_edge + 2;
  endfunction

  task automatic wait_plan(input int unsigned h);
    if (h == 0) begin
      wait_axi_edge();
      return;
    end
    while (next_axi(next_axi(last_axi_edge)) != h) begin
      if (next_axi(next_axi(last_axi_edge)) > h) begin
        fail($sformatf("handshake planned at edge %0d, too late to present it", h));
        return;
      end
      wait_axi_edge();
    end
  endtask

  task automatic transfer(input bit is_write, input logic [13:0] address, input logic [31:0] data,
                          input int unsigned h);
    int unsigned handshakes;
    int unsigned answers;
    int waited;
    handshakes = is_write ? aw_handshakes : ar_handshakes;
    answers = is_write ? b_answers : r_answers;
    xfer_answers = 0;
    xfer_data = '0;
    xfer_resp = 2'bxx;
    wait_plan(h);
    if (is_write) begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
    waited = 0;
    while ((is_write ? aw_handshakes : ar_handshakes) == handshakes && waited <= AXI_TIMEOUT) begin
      wait_axi_edge();
      waited++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if ((is_write ? aw_handshakes : ar_handshakes) == handshakes) begin
      fail($sformatf("%s of 0x%04x not accepted", is_write ? "write" : "read", address));
      return;
    end
    xfer_handshake = is_write ? last_aw_edge : last_ar_edge;
    waited = 0;
    while ((is_write ? b_answers : r_answers) == answers && waited <= AXI_TIMEOUT) begin
      wait_axi_edge();
      waited++;
    end
    xfer_answers = (is_write ? b_answers : r_answers) - answers;
    if (xfer_answers == 0) begin
      fail($sformatf("%s of 0x%04x never answered", is_write ? "write" : "read", address));
      return;
    end
    xfer_answer_edge = is_write ? last_b_edge : last_r_edge;
    xfer_data = is_write ? '0 : last_r_data;
    xfer_resp = is_write ? last_b_resp : last_r_resp;
  endtask

  task automatic read_expect(input logic [13:0] address, input logic [31:0] expected, input string what);
    transfer(1'b0, address, '0, 0);
    if (xfer_answers != 0 && (xfer_resp !== OKAY || xfer_data !== expected)) begin
      fail($sformatf("%s: %s 0x%08x, expected OKAY 0x%08x", what, response_name(xfer_resp), xfer_data, expected));
    end
  endtask

  task automatic write_expect(input logic [13:0] address, input logic [31:0] data, input string what);
    transfer(1'b1, address, data, 0);
    if (xfer_answers != 0 && xfer_resp !== OKAY) begin
      fail($sformatf("%s (0x%04x): %s, expected OKAY", what, address, response_name(xfer_resp)));
    end
  endtask

  function automatic logic [13:0] channel_register(input int channel, input int offset);
    return 14'(32'h100 + 32'h40 * channel + offset);
  endfunction

  function automatic logic [13:0] record_address(input int channel, input int slot);
    return 14'(32'h2000 + 32'h800 * channel + 8 * slot);
  endfunction

  // Both words of a record, the low word latching the high one
  task automatic check_record(input int channel, input logic [63:0] expected, input string when);
    read_expect(record_address(channel, 0), expected[31:0],
                $sformatf("channel %0d slot 0 low word %s", channel, when));
    read_expect(record_address(channel, 0) + 14'd4, expected[63:32],
                $sformatf("channel %0d slot 0 high word %s", channel, when));
  endtask

  // Sample stream at full rate: pair p of the run is offered at the edge after the one that sampled
  // pair p-1, and pair_edge keeps the edge that samples it
  int amplitude [4] = '{400, 400, 400, 400};
  int unsigned stream_ptr = 0;
  int unsigned stream_limit = 0;
  int unsigned pair_edge [MAX_PAIRS];

  function automatic logic [9:0] tone_sample(input int channel, input int unsigned pair, input int half);
    int n;
    if (pair < LEAD_PAIRS || pair >= LEAD_PAIRS + TONE_PAIRS) return '0;
    n = 2 * int'(pair - LEAD_PAIRS) + half;
    return 10'(int'(amplitude[channel] * $sin(TONE_STEP * n)));
  endfunction

  function automatic logic [79:0] pair_word(input int unsigned pair);
    logic [79:0] word;
    for (int c = 0; c < 4; c++) begin
      word[20 * c +: 10] = tone_sample(c, pair, 0);
      word[20 * c + 10 +: 10] = tone_sample(c, pair, 1);
    end
    return word;
  endfunction

  task automatic drive_stream();
    if (stream_ptr < stream_limit) begin
      smp_valid = 1'b1;
      smp_data = pair_word(stream_ptr);
      pair_edge[stream_ptr] = edges + 1;
      stream_ptr++;
    end else begin
      smp_valid = 1'b0;
      smp_data = '0;
    end
  endtask

  task automatic run_stream(input int unsigned count);
    stream_limit = count;
    while (stream_ptr < count) wait_tick();
    wait_ticks(SETTLE_CYCLES);
  endtask

  // Trigger outputs: every strobe and fraction pulse after the power-up
  bit trigger_monitor = 1'b0;
  int unsigned strobes = 0;
  int unsigned fractions = 0;
  int unsigned strobe_edge = 0;
  int unsigned fraction_edge = 0;
  logic [31:0] strobe_index = '0;
  logic [3:0] strobe_mask = '0;
  logic [5:0] fraction_value = '0;

  task automatic check_trigger();
    if (trigger_monitor) begin
      if ($isunknown({trig_strobe, trig_frac_valid})) fail("trig_strobe or trig_frac_valid unknown");
      if (trig_strobe === 1'b1) begin
        strobes++;
        strobe_edge = edges;
        strobe_index = trig_index;
        strobe_mask = trig_mask;
        $display("trig_strobe raised at edge %0d: index %0d mask %b", edges, trig_index, trig_mask);
      end
      if (trig_frac_valid === 1'b1) begin
        fractions++;
        fraction_edge = edges;
        fraction_value = trig_frac;
        $display("trig_frac_valid raised at edge %0d: fraction %0d", edges, trig_frac);
      end
    end
  endtask

  // Power-up in the order of *Albertite-TRG interface*, section Samples after a core reset: rst_n
  // sampled low at edges 1 to 3 (R = 4) and s_axi_aresetn first sampled high at R+8. In four states
  // the divider is unknown until the restart at R+2, so the AXI reset acts at the axi_clk edges from
  // R+3 on.
  task automatic power_up();
    release_edge = 4;
    pin_core_high = release_edge;
    pin_axi_high = release_edge + 8;
    wait_edge(release_edge + 2);
    divider_monitor = 1'b1;
    trigger_monitor = 1'b1;
    wait_edge(pin_axi_high + 8);
    axi_monitor = 1'b1;
    wait_edge(pin_axi_high + 16);
    read_expect(ADDR_ID, ID_REVISION3, "ID after the power-up");
  endtask

  task automatic commit_coefficients();
    for (int j = 0; j < NCOEF; j++) write_expect(ADDR_COEF + 14'(4 * j), 32'(COEFFICIENTS[j]), "COEF");
    write_expect(ADDR_COMMIT, 32'h1, "COMMIT");
  endtask

  // A burst must end once the input is quiet (*Albertite-TRG specification*, sections Peak follower,
  // Hysteresis and Threshold tracker). The steps since a start count from 65535 after the reset, past
  // TRK_TIMEOUT, so the peak average learns the quiet lead and comes down near the floor average of 0;
  // with tracking on, both thresholds are then the bound of one above the floor average, 1, when the
  // tone comes. The averages hold inside the burst, so it ends at the first y of 0, some 390 steps
  // after the tone, and the peak average learns the burst's peak on the step after the end step.
  task automatic run_burst_end();
    watchdog_limit = 20000;
    power_up();
    commit_coefficients();
    for (int c = 0; c < 4; c++) begin
      write_expect(channel_register(c, OFFSET_TRK_INIT), BURST_TRK_INIT, "TRK_INIT");
      write_expect(channel_register(c, OFFSET_RELEASE), BURST_RELEASE, "RELEASE");
      write_expect(channel_register(c, OFFSET_TRK_CTRL), BURST_TRK_CTRL, "TRK_CTRL");
    end

    // Armed before the first pair
    wait_tick();
    trig_arm = 1'b1;
    wait_tick();
    trig_arm = 1'b0;
    wait_ticks(4);
    read_expect(ADDR_STATUS, 32'h2, "STATUS before the stream");

    // No record before the tone, nor while the burst lasts
    fork
      run_stream(BURST_PAIRS);
      begin
        while (stream_ptr < LEAD_PAIRS) wait_tick();
        for (int c = 0; c < 4; c++) read_expect(channel_register(c, OFFSET_REC_PTR), 32'h0,
                                                $sformatf("channel %0d REC_PTR at the tone's start", c));
        while (stream_ptr < LEAD_PAIRS + TONE_PAIRS + 100) wait_tick();
        for (int c = 0; c < 4; c++) read_expect(channel_register(c, OFFSET_REC_PTR), 32'h0,
                                                $sformatf("channel %0d REC_PTR in the decay", c));
      end
    join
    if (pair_edge[BURST_PAIRS - 1] != pair_edge[LEAD_PAIRS] + BURST_PAIRS - 1 - LEAD_PAIRS) begin
      fail("the stream did not run at full rate");
    end

    // One record a channel after the quiet tail
    for (int c = 0; c < 4; c++) read_expect(channel_register(c, OFFSET_REC_PTR), 32'h1,
                                            $sformatf("channel %0d REC_PTR after the quiet tail", c));
    for (int c = 0; c < 4; c++) read_expect(channel_register(c, OFFSET_THRESH), BURST_THRESH,
                                            $sformatf("channel %0d THRESH after the quiet tail", c));
    for (int c = 0; c < 4; c++) check_record(c, BURST_RECORD, "after the quiet tail");

    // One trigger, on the end step of all four channels
    if (strobes != 1 || fractions != 1) begin
      fail($sformatf("%0d trigger strobes and %0d fraction pulses, expected one of each", strobes, fractions));
    end else begin
      if (strobe_index !== BURST_END_INDEX || strobe_mask !== 4'hF) begin
        fail($sformatf("trigger index %0d mask %b, expected index %0d mask 1111", strobe_index, strobe_mask,
                       BURST_END_INDEX));
      end
      if (strobe_edge + 1 != pair_edge[BURST_END_STEP] + STROBE_LATENCY) begin
        fail($sformatf("strobe sampled at edge %0d, expected %0d (%0d after the edge that sampled pair %0d)",
                       strobe_edge + 1, pair_edge[BURST_END_STEP] + STROBE_LATENCY, STROBE_LATENCY,
                       BURST_END_STEP));
      end
      if (fraction_value !== BURST_END_FRACTION || fraction_edge <= strobe_edge
          || fraction_edge > strobe_edge + 8) begin
        fail($sformatf("fraction %0d, %0d cycles after the strobe, expected %0d within 8", fraction_value,
                       fraction_edge - strobe_edge, BURST_END_FRACTION));
      end
    end
    read_expect(ADDR_STATUS, 32'h8, "STATUS after the trigger");
  endtask

  // A burst must end at y = 0 on a low threshold of 0 (*Albertite-TRG specification*, sections
  // Hysteresis and Threshold tracker). With tracking on, both thresholds are at least one above the
  // floor average, so a low threshold of 0 is reached only with TRK_EN 0, FLOOR_INIT 0 and FRAC_LOW 0,
  // where the thresholds are exactly as programmed. No register is written after the first pair, so
  // dl is never below 0 and the burst ends only because y is 0: a = dl(p-1) = 1, b = max(-dl(p), 1) = 1,
  // q = 64 and the crossing lies at the odd sample between the two steps.
  task automatic run_zero_low();
    watchdog_limit = 20000;
    power_up();
    commit_coefficients();
    for (int c = 0; c < 4; c++) begin
      write_expect(channel_register(c, OFFSET_TRK_INIT), ZERO_LOW_TRK_INIT, "TRK_INIT");
      write_expect(channel_register(c, OFFSET_RELEASE), ZERO_LOW_RELEASE, "RELEASE");
      write_expect(channel_register(c, OFFSET_TRK_FRAC), ZERO_LOW_TRK_FRAC, "TRK_FRAC");
      write_expect(channel_register(c, OFFSET_TRK_CTRL), ZERO_LOW_TRK_CTRL, "TRK_CTRL");
    end

    // Armed before the first pair
    wait_tick();
    trig_arm = 1'b1;
    wait_tick();
    trig_arm = 1'b0;
    wait_ticks(4);
    read_expect(ADDR_STATUS, 32'h2, "STATUS before the stream");

    // No record before the tone, nor while the burst lasts
    fork
      run_stream(ZERO_LOW_PAIRS);
      begin
        while (stream_ptr < LEAD_PAIRS) wait_tick();
        for (int c = 0; c < 4; c++) read_expect(channel_register(c, OFFSET_REC_PTR), 32'h0,
                                                $sformatf("channel %0d REC_PTR at the tone's start", c));
        while (stream_ptr < LEAD_PAIRS + TONE_PAIRS + 100) wait_tick();
        for (int c = 0; c < 4; c++) read_expect(channel_register(c, OFFSET_REC_PTR), 32'h0,
                                                $sformatf("channel %0d REC_PTR in the decay", c));
      end
    join
    if (pair_edge[ZERO_LOW_PAIRS - 1] != pair_edge[LEAD_PAIRS] + ZERO_LOW_PAIRS - 1 - LEAD_PAIRS) begin
      fail("the stream did not run at full rate");
    end

    // One record a channel after the tail, and the programmed thresholds
    for (int c = 0; c < 4; c++) read_expect(channel_register(c, OFFSET_REC_PTR), 32'h1,
                                            $sformatf("channel %0d REC_PTR after the tail", c));
    for (int c = 0; c < 4; c++) read_expect(channel_register(c, OFFSET_THRESH), ZERO_LOW_THRESH,
                                            $sformatf("channel %0d THRESH after the tail", c));
    for (int c = 0; c < 4; c++) check_record(c, ZERO_LOW_RECORD, "after the tail");

    // One trigger, on the end step of all four channels
    if (strobes != 1 || fractions != 1) begin
      fail($sformatf("%0d trigger strobes and %0d fraction pulses, expected one of each", strobes, fractions));
    end else begin
      if (strobe_index !== ZERO_LOW_END_INDEX || strobe_mask !== 4'hF) begin
        fail($sformatf("trigger index %0d mask %b, expected index %0d mask 1111", strobe_index, strobe_mask,
                       ZERO_LOW_END_INDEX));
      end
      if (strobe_edge + 1 != pair_edge[ZERO_LOW_END_STEP] + STROBE_LATENCY) begin
        fail($sformatf("strobe sampled at edge %0d, expected %0d (%0d after the edge that sampled pair %0d)",
                       strobe_edge + 1, pair_edge[ZERO_LOW_END_STEP] + STROBE_LATENCY, STROBE_LATENCY,
                       ZERO_LOW_END_STEP));
      end
      if (fraction_value !== ZERO_LOW_END_FRACTION || fraction_edge <= strobe_edge
          || fraction_edge > strobe_edge + 8) begin
        fail($sformatf("fraction %0d, %0d cycles after the strobe, expected %0d within 8", fraction_value,
                       fraction_edge - strobe_edge, ZERO_LOW_END_FRACTION));
      end
    end
    read_expect(ADDR_STATUS, ZERO_LOW_STATUS, "STATUS after the trigger");
  endtask

  // A burst end at y = 0 whose low threshold is above 0 (*Albertite-TRG specification*, sections
  // Hysteresis and Combine and trigger), where b = max(-dl, 1) is the low threshold and not 1. The low
  // threshold is 0 up to the step before the end, where y is 1, so a = 1. At full rate a step is one clk
  // cycle and the write has one edge to execute at, so the stream starts at the phase of axi_clk that
  // puts an axi_clk edge at the edge that samples ZERO_WRITE_PAIR.
  task automatic run_end_at_zero();
    int unsigned h;
    watchdog_limit = 20000;
    amplitude = '{400, 0, 0, 0};
    power_up();
    commit_coefficients();
    write_expect(channel_register(0, OFFSET_TRK_INIT), ZERO_TRK_INIT, "TRK_INIT");
    write_expect(channel_register(0, OFFSET_RELEASE), ZERO_RELEASE, "RELEASE");
    write_expect(channel_register(0, OFFSET_TRK_FRAC), ZERO_TRK_FRAC, "TRK_FRAC");
    write_expect(channel_register(0, OFFSET_TRK_CTRL), ZERO_TRK_CTRL, "TRK_CTRL");
    write_expect(channel_register(0, OFFSET_WIDTH), ZERO_WIDTH, "WIDTH");
    write_expect(channel_register(0, OFFSET_GAP), ZERO_GAP, "GAP");

    // Armed before the first pair
    wait_tick();
    trig_arm = 1'b1;
    wait_tick();
    trig_arm = 1'b0;
    wait_ticks(4);
    read_expect(ADDR_STATUS, 32'h2, "STATUS before the stream");

    // Pair 0 sampled at A+2 or A+3 after axi_clk edge A, so that an axi_clk edge samples ZERO_WRITE_PAIR
    wait_axi_edge();
    if (ZERO_WRITE_PAIR % 2 == 1) wait_tick();
    fork
      run_stream(ZERO_PAIRS);
      begin
        while (stream_ptr == 0) wait_tick();
        h = pair_edge[0] + ZERO_WRITE_PAIR - 2;
        transfer(1'b1, channel_register(0, OFFSET_TRK_INIT), ZERO_TRK_INIT_END, h);
        if (xfer_answers != 0 && xfer_resp !== OKAY) begin
          fail($sformatf("TRK_INIT in the stream: %s, expected OKAY", response_name(xfer_resp)));
        end
      end
    join
    if (pair_edge[ZERO_PAIRS - 1] != pair_edge[0] + ZERO_PAIRS - 1) fail("the stream did not run at full rate");
    if (xfer_handshake + 2 != pair_edge[ZERO_WRITE_PAIR]) begin
      fail($sformatf("TRK_INIT executed at edge %0d, expected %0d (the edge that samples pair %0d)",
                     xfer_handshake + 2, pair_edge[ZERO_WRITE_PAIR], ZERO_WRITE_PAIR));
    end

    // One record, on channel 0, and the thresholds of FLOOR_INIT 3
    for (int c = 0; c < 4; c++) read_expect(channel_register(c, OFFSET_REC_PTR), c == 0 ? 32'h1 : 32'h0,
                                            $sformatf("channel %0d REC_PTR after the burst", c));
    read_expect(channel_register(0, OFFSET_THRESH), ZERO_THRESH, "channel 0 THRESH after the burst");
    check_record(0, ZERO_RECORD, "after the burst");

    // One trigger, on the end step of channel 0
    if (strobes != 1 || fractions != 1) begin
      fail($sformatf("%0d trigger strobes and %0d fraction pulses, expected one of each", strobes, fractions));
    end else begin
      if (strobe_index !== ZERO_END_INDEX || strobe_mask !== 4'h1) begin
        fail($sformatf("trigger index %0d mask %b, expected index %0d mask 0001", strobe_index, strobe_mask,
                       ZERO_END_INDEX));
      end
      if (strobe_edge + 1 != pair_edge[ZERO_END_STEP] + STROBE_LATENCY) begin
        fail($sformatf("strobe sampled at edge %0d, expected %0d (%0d after the edge that sampled pair %0d)",
                       strobe_edge + 1, pair_edge[ZERO_END_STEP] + STROBE_LATENCY, STROBE_LATENCY,
                       ZERO_END_STEP));
      end
      if (fraction_value !== ZERO_END_FRACTION || fraction_edge <= strobe_edge
          || fraction_edge > strobe_edge + 8) begin
        fail($sformatf("fraction %0d, %0d cycles after the strobe, expected %0d within 8", fraction_value,
                       fraction_edge - strobe_edge, ZERO_END_FRACTION));
      end
    end
    read_expect(ADDR_STATUS, 32'h8, "STATUS after the trigger");
  endtask

  // Record read (low word) across the minimum core reset (*Albertite-TRG interface*, section
  // Transfers across a reset): T, T+1 and T+2 sample rst_n low, R = T+3, axi_clk edges at T+1 and T+3 so that C = R,
  // arready registered at T+1 and the handshake at H = R. The divider's hold at R+2 puts E at R+3,
  // and the done that the writer gives after the release must be refused at R+5.
  task automatic run_record_read_reset();
    int unsigned h;
    int unsigned t;
    int unsigned r;
    watchdog_limit = 10000;
    amplitude[1] = 300;
    power_up();
    commit_coefficients();
    for (int c = 0; c < 4; c++) write_expect(channel_register(c, OFFSET_TRK_INIT), READ_TRK_INIT, "TRK_INIT");
    run_stream(READ_PAIRS);
    read_expect(channel_register(0, OFFSET_REC_PTR), 32'h1, "channel 0 REC_PTR before the reset");
    read_expect(channel_register(1, OFFSET_REC_PTR), 32'h1, "channel 1 REC_PTR before the reset");

    // Normal reads, the last leaving channel 1's high word latched
    transfer(1'b0, record_address(0, 0), '0, 0);
    if (xfer_answers != 0 && (xfer_resp !== OKAY || xfer_data !== READ_RECORD0[31:0])) begin
      fail($sformatf("channel 0 slot 0 low word before the reset: %s 0x%08x, expected OKAY 0x%08x",
                     response_name(xfer_resp), xfer_data, READ_RECORD0[31:0]));
    end
    $display("record read without a reset: handshake at %0d, answer at H+%0d", xfer_handshake,
             xfer_answer_edge - xfer_handshake);
    read_expect(record_address(0, 0) + 14'd4, READ_RECORD0[63:32], "channel 0 slot 0 high word before the reset");
    read_expect(record_address(1, 0), READ_RECORD1[31:0], "channel 1 slot 0 low word before the reset");

    // The reset and the read
    h = next_axi(next_axi(next_axi(last_axi_edge)));
    t = h - 3;
    r = t + 3;
    pin_core_low = t;
    pin_core_high = r;
    release_edge = r;
    $display("core reset: T=%0d R=%0d, read of 0x%04x planned with arready at T+1 and H=%0d", t, r,
             record_address(0, 0), h);
    transfer(1'b0, record_address(0, 0), '0, h);
    if (xfer_answers != 0) begin
      $display("record read across the core reset: arready at T+%0d, handshake at T+%0d, %s 0x%08x at R+%0d",
               last_arready_edge - t, xfer_handshake - t, response_name(xfer_resp), xfer_data, xfer_answer_edge - r);
      if (last_arready_edge != t + 1 || xfer_handshake != r) begin
        fail($sformatf("record read across the core reset: arready registered at T+%0d and handshake at T+%0d,%s",
                       last_arready_edge - t, xfer_handshake - t, " expected T+1 and T+3"));
      end
      if (xfer_resp !== SLVERR || xfer_data !== 32'h0 || xfer_answer_edge != r + 5) begin
        fail($sformatf("record read across the core reset: %s 0x%08x at R+%0d, expected SLVERR 0x00000000 at R+5",
                       response_name(xfer_resp), xfer_data, xfer_answer_edge - r));
      end
    end

    // The refused read latches nothing, and the record itself is as it was
    read_expect(record_address(0, 0) + 14'd4, READ_RECORD1[63:32], "high word after the refused read");
    read_expect(channel_register(0, OFFSET_REC_PTR), 32'h0, "channel 0 REC_PTR after the reset");
    check_record(0, READ_RECORD0, "after the reset");
  endtask

  // The falling edge's work, in this order
  always @(negedge clk) begin
    axi_rise = (s_axi_aclk === 1'b1) && !axi_level;
    axi_level = (s_axi_aclk === 1'b1);
    if (axi_rise) last_axi_edge = edges;
    drive_pins();
    check_divider();
    check_trigger();
    if (axi_rise) begin
      if (axi_monitor) check_axi_edge(last_axi_edge);
      axi_prev = last_axi_edge;
    end
    drive_stream();
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (case_name == "burst_end") begin
      run_burst_end();
    end else if (case_name == "zero_low") begin
      run_zero_low();
    end else if (case_name == "end_at_zero") begin
      run_end_at_zero();
    end else if (case_name == "record_read_reset") begin
      run_record_read_reset();
    end else begin
      fail($sformatf("no case '%s' (+case=burst_end, +case=zero_low, +case=end_at_zero or +case=record_read_reset)",
                     case_name));
    end
    finish_run();
  end

endmodule
