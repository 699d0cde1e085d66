// Directed runs of albertite_trg: the sample port and host transfers around a power-up and both resets
`timescale 1ns / 1ps

module albertite_trg_powerup_tb;

  localparam int MAX_PAIRS = 20000;
  localparam int MAX_OPS = 1200;
  localparam int MAX_RECORDS = 512;
  localparam int MAX_TRIGGERS = 512;
  localparam int MAX_ERRORS = 40;
  localparam int SETTLE_CYCLES = 32;
  localparam int AXI_TIMEOUT = 40;
  localparam int STALL_CYCLES = 20000;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_ARM = 8'h03;
  localparam logic [7:0] OP_AUTOARM = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_READBACK = 8'h06;
  localparam logic [7:0] OP_FIRST = 8'h07;
  localparam logic [7:0] OP_AXI_RESET_READ = 8'h08;

  localparam int BOTH = 0;
  localparam int CORE = 1;
  localparam int AXI = 2;

  localparam int AT_R3 = 0;
  localparam int AT_R5 = 1;
  localparam int AT_RA3 = 2;
  localparam int AT_NEXT = 3;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [13:0] ADDR_COMMIT = 14'h0010;
  localparam logic [13:0] ADDR_MBIST_CTRL = 14'h0014;
  localparam logic [13:0] ADDR_MBIST_STATUS = 14'h0018;
  localparam logic [13:0] ADDR_MBIST_RESULT = 14'h0020;
  localparam int OFFSET_TRK_INIT = 'h0C;
  localparam int OFFSET_REC_PTR = 'h20;
  localparam int OFFSET_THRESH = 'h24;
  localparam logic [79:0] POISON_PAIR = {8{10'h1FF}};

  // Thresholds with tracking off, high in [11:0] and low in [27:16], from TRK_INIT below
  localparam logic [31:0] LOW_INIT = 32'h0100_0040;
  localparam logic [31:0] THRESH_LOW_INIT = 32'h0070_00A0;

  // Ports. Valid and the poison pair are up from time zero, so that the first clk edge takes them.
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [79:0] smp_data = POISON_PAIR;
  logic        smp_valid = 1'b1;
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
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Edge bookkeeping: the bench acts at the falling edge of clk, where edges is the number of the
  // rising edge just passed, so a value set there is sampled at edges + 1. An axi_clk edge is named
  // by the clk edge that it follows.
  int unsigned edges = 0;
  int unsigned last_axi_edge = 0;
  bit axi_level = 1'b0;
  bit axi_rise = 1'b0;
  event tick;

  always @(posedge clk) edges <= edges + 1;

  always @(negedge clk) begin
    axi_rise = (s_axi_aclk === 1'b1) && !axi_level;
    axi_level = (s_axi_aclk === 1'b1);
    if (axi_rise) last_axi_edge = edges;
    ->tick;
  end

  task automatic wait_ticks(input int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_edge(input int unsigned target);
    while (edges < target) @(tick);
  endtask

  // Verdict
  string case_name = "powerup";
  string run_name = "";
  int errors = 0;
  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
      $error("%s: %0d mismatches", run_name, errors);
    end
    $finish;
  endtask

  task automatic fail(input string reason);
    if (finished) return;
    errors++;
    $display("FAIL %s: %s (clk edge %0d)", run_name, reason, edges);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  function automatic string response_name(input logic [1:0] response);
    if (response === OKAY) return "OKAY";
    if (response === SLVERR) return "SLVERR";
    return $sformatf("resp %b", response);
  endfunction

  int unsigned watchdog_limit = 200000;

  initial begin
    wait (edges >= watchdog_limit);
    fail($sformatf("watchdog after %0d clk cycles", watchdog_limit));
    finish_run();
  end

  // Case data
  int rate = 1;
  logic [31:0] meta [8];
  logic [79:0] pairs [MAX_PAIRS];
  logic [95:0] ops [MAX_OPS];
  logic [79:0] records [MAX_RECORDS];
  logic [95:0] triggers [MAX_TRIGGERS];
  int unsigned pair_count = 0;
  int unsigned op_count = 0;
  int unsigned record_count = 0;
  int unsigned trigger_count = 0;
  int unsigned pair_edge [MAX_PAIRS];
  logic [63:0] expected_record [4][256];
  bit fresh [4][256];
  int unsigned records_applied = 0;

  task automatic load_case();
    string folder;
    folder = {"tests/cases/powerup/", case_name, "/"};
    for (int i = 0; i < 8; i++) meta[i] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    pair_count = meta[0];
    op_count = meta[1];
    record_count = meta[2];
    trigger_count = meta[3];
    if (meta[4] !== 32'd8 || pair_count == 0 || pair_count > MAX_PAIRS || op_count > MAX_OPS
        || record_count > MAX_RECORDS || trigger_count > MAX_TRIGGERS) begin
      fail($sformatf("case %s missing or too large", case_name));
      finish_run();
    end
    for (int i = 0; i < MAX_PAIRS; i++) pair_edge[i] = 0;
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 256; s++) begin
        expected_record[c][s] = '0;
        fresh[c][s] = 1'b0;
      end
    end
    $readmemh({folder, "pairs.hex"}, pairs);
    if (op_count != 0) $readmemh({folder, "ops.hex"}, ops);
    if (record_count != 0) $readmemh({folder, "records.hex"}, records);
    if (trigger_count != 0) $readmemh({folder, "triggers.hex"}, triggers);
    watchdog_limit = 60000 + 4 * rate * pair_count + 400 * op_count;
  endtask

  // Sample stream. Valid is offered at every clk edge, or at every third one counted from the first
  // edge of the run. At an offered edge before open_edge the bench presents the poison pair, which
  // the port must drop; from open_edge on it presents the case's pairs up to stream_limit, and
  // pair_edge keeps the edge that samples each. idle_traffic offers zero pairs once the case's are
  // out, for the sweeps that need steps but no records.
  int unsigned open_edge = 0;
  int unsigned stream_ptr = 0;
  int unsigned stream_limit = 0;
  int unsigned last_pair_edge = 0;
  int unsigned poison_offered = 0;
  bit idle_traffic = 1'b0;
  logic [31:0] lfsr = 32'h1234_5678;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  function automatic bit offered(input int unsigned edge_number);
    return (edge_number - 1) % rate == 0;
  endfunction

  always @(tick) begin
    int unsigned next_edge;
    next_edge = edges + 1;
    lfsr = next_random(lfsr);
    if (offered(next_edge) && next_edge < open_edge) begin
      smp_valid = 1'b1;
      smp_data = POISON_PAIR;
      poison_offered++;
    end else if (offered(next_edge) && stream_ptr < stream_limit) begin
      smp_valid = 1'b1;
      smp_data = pairs[stream_ptr];
      pair_edge[stream_ptr] = next_edge;
      last_pair_edge = next_edge;
      stream_ptr++;
    end else if (offered(next_edge) && idle_traffic) begin
      smp_valid = 1'b1;
      smp_data = '0;
    end else begin
      smp_valid = 1'b0;
      smp_data = {lfsr, lfsr[15:0], lfsr};
    end
  end

  task automatic wait_stream(input int unsigned position);
    int waited = 0;
    while (stream_ptr < position) begin
      @(tick);
      if (++waited > STALL_CYCLES) begin
        fail($sformatf("stream stalled at pair %0d of %0d", stream_ptr, position));
        finish_run();
      end
    end
  endtask

  // The stream stops at position, and the bench waits for the last pair's steps to settle
  task automatic stop_stream_at(input int unsigned position);
    stream_limit = position;
    wait_stream(position);
    if (stream_ptr != position) fail($sformatf("stream passed position %0d", position));
    wait_edge(last_pair_edge + SETTLE_CYCLES);
  endtask

  // Arm pulses: one clk high
  bit arm_pending = 1'b0;
  int autoarm = 0;

  always @(tick) begin
    if (trig_arm) begin
      trig_arm = 1'b0;
    end else if (arm_pending) begin
      trig_arm = 1'b1;
      arm_pending = 1'b0;
    end
  end

  // Trigger monitor. The timebase samples the strobe of each trigger three edges after the edge that
  // samples its combine pair. The outputs clear in a core reset, by its third edge.
  bit trigger_monitor = 1'b0;
  bit waiting_fraction = 1'b0;
  bit fraction_expected = 1'b0;
  int unsigned trigger_seen = 0;
  int unsigned strobe_edge = 0;
  int unsigned clear_from = 0;
  int unsigned clear_by = 0;
  logic [31:0] held_index = '0;
  logic [3:0] held_mask = '0;
  logic [5:0] held_fraction = '0;
  logic [5:0] expected_fraction = '0;

  always @(tick) begin
    if (trigger_monitor) begin
      if (clear_by != 0 && edges >= clear_from && edges <= clear_by) begin
        if (edges == clear_by || (trig_index === '0 && trig_mask === '0 && trig_frac === '0)) begin
          held_index = '0;
          held_mask = '0;
          held_fraction = '0;
          waiting_fraction = 1'b0;
        end
      end
      check_strobe();
      check_fraction();
    end
  end

  task automatic check_strobe();
    logic [95:0] expected;
    int unsigned strobe_pos;
    if (trig_strobe === 1'b1) begin
      if (waiting_fraction) fail("trig_strobe while the previous trigger waits for its fraction");
      fraction_expected = 1'b0;
      if (trigger_seen >= trigger_count) begin
        fail($sformatf("unexpected trigger: index %0d mask %b", trig_index, trig_mask));
      end else begin
        fraction_expected = 1'b1;
        expected = triggers[trigger_seen];
        strobe_pos = int'(expected[71:48]);
        if (trig_index !== expected[31:0] || trig_mask !== expected[47:44]) begin
          fail($sformatf("trigger %0d: index %0d mask %b, expected index %0d mask %b", trigger_seen, trig_index,
                         trig_mask, expected[31:0], expected[47:44]));
        end
        if (edges + 1 != pair_edge[strobe_pos] + 3) begin
          fail($sformatf("trigger %0d: strobe sampled at edge %0d, expected %0d (3 after the edge that sampled pair %0d)",
                         trigger_seen, edges + 1, pair_edge[strobe_pos] + 3, strobe_pos));
        end
        expected_fraction = expected[37:32];
      end
      held_index = trig_index;
      held_mask = trig_mask;
      waiting_fraction = 1'b1;
      strobe_edge = edges;
    end else begin
      if (trig_strobe !== 1'b0) fail("trig_strobe unknown");
      if (trig_index !== held_index || trig_mask !== held_mask) begin
        fail($sformatf("trig_index or trig_mask changed without a strobe (%0d %b, held %0d %b)", trig_index,
                       trig_mask, held_index, held_mask));
        held_index = trig_index;
        held_mask = trig_mask;
      end
    end
  endtask

  task automatic check_fraction();
    if (trig_frac_valid === 1'b1) begin
      if (!waiting_fraction) begin
        fail("trig_frac_valid without a pending trigger");
      end else if (fraction_expected) begin
        if (trig_frac !== expected_fraction) begin
          fail($sformatf("trigger %0d: fraction %0d, expected %0d", trigger_seen, trig_frac, expected_fraction));
        end
        if (edges - strobe_edge < 1 || edges - strobe_edge > 8) begin
          fail($sformatf("trigger %0d: fraction %0d cycles after the strobe", trigger_seen, edges - strobe_edge));
        end
        trigger_seen++;
      end
      waiting_fraction = 1'b0;
      held_fraction = trig_frac;
      if (autoarm == 1) arm_pending = 1'b1;
    end else begin
      if (trig_frac_valid !== 1'b0) fail("trig_frac_valid unknown");
      if (trig_frac !== held_fraction) begin
        fail($sformatf("trig_frac changed without trig_frac_valid (%0d, held %0d)", trig_frac, held_fraction));
        held_fraction = trig_frac;
      end
      if (waiting_fraction && edges - strobe_edge > 8) begin
        fail($sformatf("trigger %0d: no fraction within 8 cycles of the strobe", trigger_seen));
        waiting_fraction = 1'b0;
      end
    end
  endtask

  // Forwarded clock: it toggles at every clk edge, but a core reset holds it low at R+2 and it
  // rises at R+3
  bit divider_monitor = 1'b0;
  bit aclk_previous = 1'b0;
  int unsigned release_edge = 0;

  always @(tick) begin
    if (divider_monitor) begin
      if (edges == release_edge + 2) begin
        if (s_axi_aclk !== 1'b0) fail("s_axi_aclk not low at R+2");
      end else if (edges == release_edge + 3) begin
        if (s_axi_aclk !== 1'b1) fail("s_axi_aclk does not rise at R+3");
      end else if (s_axi_aclk === aclk_previous || $isunknown(s_axi_aclk)) begin
        fail("s_axi_aclk missed a clk edge");
      end
    end
    aclk_previous = s_axi_aclk;
  end

  // Reset pins, changed at the falling edge before the clk edge named
  int unsigned pin_core_low = 0;
  int unsigned pin_core_high = 0;
  int unsigned pin_axi_low = 0;
  int unsigned pin_axi_high = 0;

  always @(tick) begin
    if (edges + 1 == pin_core_low) rst_n = 1'b0;
    if (edges + 1 == pin_core_high) rst_n = 1'b1;
    if (edges + 1 == pin_axi_low) s_axi_aresetn = 1'b0;
    if (edges + 1 == pin_axi_high) s_axi_aresetn = 1'b1;
  end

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

  // Handshake monitor. A response is named by the axi_clk edge that raised its valid. An AXI reset
  // is sampled at TA, the first axi_clk edge at or after pin_axi_low, and the domain leaves it after
  // RA, the first at or after pin_axi_high: what is open at TA+1 is dropped, every ready and valid
  // output is low from then to RA+1, and no handshake comes before RA+3.
  bit axi_monitor = 1'b0;
  bit ta_pending = 1'b0;
  bit ra_pending = 1'b0;
  int unsigned axi_ta = 0;
  int unsigned axi_ra = 0;
  int unsigned axi_prev = 0;
  int unsigned ar_handshakes = 0;
  int unsigned aw_handshakes = 0;
  int unsigned r_answers = 0;
  int unsigned b_answers = 0;
  int unsigned last_ar_edge = 0;
  int unsigned last_aw_edge = 0;
  int unsigned last_r_edge = 0;
  int unsigned last_b_edge = 0;
  logic [31:0] last_r_data = '0;
  logic [1:0] last_r_resp = '0;
  logic [1:0] last_b_resp = '0;
  int reads_open = 0;
  int writes_open = 0;
  int unsigned dropped = 0;
  int unsigned axi_drop_edge = 0;
  int unsigned axi_quiet_until = 0;
  int unsigned handshake_floor = 0;
  event axi_step;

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
    if (snap_arvalid && snap_arready === 1'b1) begin
      ar_handshakes++;
      last_ar_edge = edge_number;
      if (reads_open + writes_open != 0) fail($sformatf("read handshake at edge %0d with a transfer open", edge_number));
      if (edge_number < handshake_floor) begin
        fail($sformatf("read handshake at edge %0d, before RA+3 at %0d", edge_number, handshake_floor));
      end
      reads_open = 1;
    end
    if (snap_awvalid && snap_wvalid && snap_awready === 1'b1) begin
      aw_handshakes++;
      last_aw_edge = edge_number;
      if (reads_open + writes_open != 0) fail($sformatf("write handshake at edge %0d with a transfer open", edge_number));
      if (edge_number < handshake_floor) begin
        fail($sformatf("write handshake at edge %0d, before RA+3 at %0d", edge_number, handshake_floor));
      end
      writes_open = 1;
    end
    if (edge_number == axi_drop_edge) begin
      dropped += reads_open + writes_open;
      reads_open = 0;
      writes_open = 0;
    end
    if (axi_drop_edge != 0 && edge_number > axi_drop_edge && edge_number <= axi_quiet_until) begin
      if ({snap_arready, snap_awready, snap_wready, snap_rvalid, snap_bvalid} !== 5'b0) begin
        fail($sformatf("AXI ready or valid high before edge %0d, inside the AXI reset", edge_number));
      end
    end
  endtask

  always @(tick) begin
    if (axi_rise) begin
      if (ta_pending && last_axi_edge >= pin_axi_low) begin
        ta_pending = 1'b0;
        axi_ta = last_axi_edge;
        axi_drop_edge = axi_ta + 2;
        axi_quiet_until = '1;
      end
      if (ra_pending && last_axi_edge >= pin_axi_high) begin
        ra_pending = 1'b0;
        axi_ra = last_axi_edge;
        axi_quiet_until = axi_ra + 2;
        handshake_floor = axi_ra + 6;
      end
      if (axi_monitor) check_axi_edge(last_axi_edge);
      axi_prev = last_axi_edge;
      ->axi_step;
    end
  end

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
      @(axi_step);
      return;
    end
    while (next_axi(next_axi(last_axi_edge)) != h) begin
      if (next_axi(next_axi(last_axi_edge)) > h) begin
        fail($sformatf("handshake planned at edge %0d, too late to present it", h));
        return;
      end
      @(axi_step);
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
      @(axi_step);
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
    if (h != 0 && xfer_handshake != h) begin
      fail($sformatf("%s of 0x%04x: handshake at edge %0d, planned at %0d", is_write ? "write" : "read", address,
                     xfer_handshake, h));
    end
    waited = 0;
    while ((is_write ? b_answers : r_answers) == answers && waited <= AXI_TIMEOUT) begin
      @(axi_step);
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
      fail($sformatf("%s (0x%04x): %s 0x%08x, expected OKAY 0x%08x", what, address, response_name(xfer_resp),
                     xfer_data, expected));
    end
  endtask

  task automatic write_expect(input logic [13:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input string what);
    transfer(1'b1, address, data, 0);
    if (xfer_answers != 0 && xfer_resp !== expected) begin
      fail($sformatf("%s (0x%04x): %s, expected %s", what, address, response_name(xfer_resp),
                     response_name(expected)));
    end
  endtask

  function automatic logic [13:0] channel_register(input int channel, input int offset);
    return 14'(32'h100 + 32'h40 * channel + offset);
  endfunction

  function automatic logic [13:0] record_address(input int channel, input int slot);
    return 14'(32'h2000 + 32'h800 * channel + 8 * slot);
  endfunction

  function automatic bit is_record_low(input logic [13:0] address);
    return address >= 14'h2000 && !address[2];
  endfunction

  // Record reads of the low and the high word
  int unsigned record_latency = 0;

  task automatic check_record(input int channel, input int slot, input logic [63:0] expected, input string what);
    transfer(1'b0, record_address(channel, slot), '0, 0);
    if (xfer_answers != 0 && record_latency == 0) record_latency = xfer_answer_edge - xfer_handshake;
    if (xfer_answers != 0 && (xfer_resp !== OKAY || xfer_data !== expected[31:0])) begin
      fail($sformatf("%s: channel %0d slot %0d low word %s 0x%08x, expected OKAY 0x%08x", what, channel, slot,
                     response_name(xfer_resp), xfer_data, expected[31:0]));
    end
    read_expect(record_address(channel, slot) + 14'd4, expected[63:32],
                $sformatf("%s: channel %0d slot %0d high word", what, channel, slot));
  endtask

  // Resets in mid-traffic and at power-up. The stream offers poison from the start of a core reset
  // until open_edge, the first edge at which the interface lets the port take a pair: R+2 and S+2,
  // S being the first edge at or after R that samples s_axi_aresetn high.
  int unsigned settings_edge = 0;
  int resets_done = 0;

  function automatic int unsigned max2(input int unsigned a, input int unsigned b);
    return (a > b) ? a : b;
  endfunction

  // First edge at or after start that falls on an axi_clk edge (parity 1) or between two
  function automatic int unsigned with_parity(input int unsigned start, input bit parity);
    return (((start - last_axi_edge) % 2 == 0) == parity) ? start : start + 1;
  endfunction

  task automatic plan_core_reset(input int unsigned t, input int unsigned r);
    release_edge = r;
    pin_core_low = t;
    pin_core_high = r;
    clear_from = t + 1;
    clear_by = t + 3;
  endtask

  task automatic plan_axi_reset(input int unsigned low, input int unsigned high);
    pin_axi_low = low;
    pin_axi_high = high;
    ta_pending = 1'b1;
    ra_pending = 1'b1;
  endtask

  task automatic wait_axi_released();
    int waited = 0;
    while (ra_pending) begin
      @(tick);
      if (++waited > STALL_CYCLES) begin
        fail("AXI reset release never seen on axi_clk");
        return;
      end
    end
  endtask

  function automatic int next_stop(input int from);
    for (int j = from; j < int'(op_count); j++) begin
      case (ops[j][95:88])
        OP_WRITE, OP_READ, OP_ARM, OP_READBACK: return int'(ops[j][87:64]);
        OP_RESET: if (int'(ops[j][51:48]) != AXI) return int'(ops[j][87:64]);
        default: ;
      endcase
    end
    return int'(pair_count);
  endfunction

  // Accesses in the first cycle after a reset, each op giving its handshake edge, its answer and for
  // a read the data. Register accesses are answered at the next axi_clk edge, a record's low word at
  // the edge that sees the read done, within eight axi_clk cycles.
  task automatic first_accesses(input int from, input int count);
    logic [15:0] aux;
    logic [13:0] address;
    logic [31:0] data;
    logic [1:0] expected;
    int unsigned h;
    bit is_write;
    bit record_wait;
    string where;
    string what;
    for (int j = from; j < from + count; j++) begin
      aux = ops[j][63:48];
      address = ops[j][45:32];
      data = ops[j][31:0];
      expected = aux[5:4];
      is_write = aux[9];
      case (int'(aux[3:0]))
        AT_R3: h = release_edge + 3;
        AT_R5: h = release_edge + 5;
        AT_RA3: begin
          wait_axi_released();
          h = axi_ra + 6;
        end
        AT_NEXT: h = 0;
        default: begin
          fail($sformatf("first access at operation %0d has no handshake edge %0d", j, aux[3:0]));
          h = 0;
        end
      endcase
      if (h == 0) where = "next";
      else if (int'(aux[3:0]) == AT_RA3) where = $sformatf("at H=%0d (RA=%0d)", h, axi_ra);
      else where = $sformatf("at H=%0d (R=%0d)", h, release_edge);
      what = $sformatf("%s of 0x%04x %s after reset %0d", is_write ? "write" : "read", address, where, resets_done);
      transfer(is_write, address, data, h);
      if (xfer_answers == 0) continue;
      record_wait = !is_write && is_record_low(address) && expected == OKAY;
      if (xfer_resp !== expected) begin
        fail($sformatf("%s: %s, expected %s", what, response_name(xfer_resp), response_name(expected)));
      end else if (!is_write && ((aux[8] && xfer_data !== data) || (expected == SLVERR && xfer_data !== '0))) begin
        fail($sformatf("%s: data 0x%08x, expected 0x%08x", what, xfer_data, expected == SLVERR ? 32'h0 : data));
      end
      if (!record_wait && xfer_answer_edge != next_axi(xfer_handshake)) begin
        fail($sformatf("%s: answered at edge %0d, expected at the next axi_clk edge %0d", what, xfer_answer_edge,
                       next_axi(xfer_handshake)));
      end
      if (record_wait && (xfer_answer_edge < xfer_handshake + 4 || xfer_answer_edge > xfer_handshake + 16)) begin
        fail($sformatf("%s: record answered at edge %0d, H=%0d", what, xfer_answer_edge, xfer_handshake));
      end
      $display("reset %0d: %s: %s 0x%08x", resets_done, what, response_name(xfer_resp), xfer_data);
    end
  endtask

  // Power-up: both pins low from time zero, rst_n sampled low at the first core_edges edges, and
  // s_axi_aresetn first sampled high at R + settings_offset
  int core_edges = 3;
  int settings_offset = 8;

  task automatic power_up(input int from, input int count, input int unsigned limit);
    int unsigned s_pin;
    s_pin = core_edges + 1 + settings_offset;
    release_edge = core_edges + 1;
    settings_edge = max2(release_edge, s_pin);
    open_edge = max2(release_edge + 2, settings_edge + 2);
    stream_limit = limit;
    pin_core_high = release_edge;
    pin_axi_low = 0;
    plan_axi_reset(0, s_pin);
    ta_pending = 1'b0;
    $display("power-up: R=%0d S=%0d, first pair taken at edge %0d", release_edge, settings_edge, open_edge);
    fork
      begin
        wait_edge(release_edge + 2);
        held_index = '0;
        held_mask = '0;
        held_fraction = '0;
        trigger_monitor = 1'b1;
        divider_monitor = 1'b1;
        wait_axi_released();
        wait_edge(axi_ra + 2);
        axi_monitor = 1'b1;
      end
      begin
        wait_axi_released();
        wait_edge(axi_ra + 2);
        first_accesses(from, count);
      end
    join
    wait_edge(max2(open_edge, axi_ra + 8));
  endtask

  // One reset of the case's ops, with the first accesses that follow it
  task automatic run_reset(input int index, input int count, input int unsigned limit);
    logic [15:0] aux;
    logic [31:0] data;
    int kind;
    int core_low;
    int offset;
    int lead;
    int axi_low;
    int unsigned t;
    int unsigned r;
    int unsigned s_pin;
    aux = ops[index][63:48];
    data = ops[index][31:0];
    kind = int'(aux[3:0]);
    core_low = int'(data[7:0]);
    offset = int'($signed(data[15:8]));
    lead = int'($signed(data[23:16]));
    axi_low = int'(data[31:24]);
    resets_done++;
    t = with_parity(edges + 3 + ((lead < 0) ? -lead : 0), aux[4]);
    case (kind)
      BOTH: begin
        r = t + core_low;
        s_pin = int'(r) + offset;
        plan_core_reset(t, r);
        plan_axi_reset(int'(t) + lead, s_pin);
        settings_edge = max2(r, s_pin);
        open_edge = max2(r + 2, settings_edge + 2);
        $display("reset %0d, both: T=%0d, s_axi_aresetn low from %0d, R=%0d, S=%0d, first pair at %0d", resets_done, t,
                 int'(t) + lead, r, settings_edge, open_edge);
      end
      CORE: begin
        r = t + core_low;
        plan_core_reset(t, r);
        open_edge = r + 2;
        $display("reset %0d, core: T=%0d, R=%0d, first pair at %0d", resets_done, t, r, open_edge);
      end
      default: begin
        plan_axi_reset(t, t + axi_low);
        $display("reset %0d, AXI: s_axi_aresetn low from %0d to %0d, the port goes on", resets_done, t, t + axi_low - 1);
      end
    endcase
    stream_limit = limit;
    fork
      begin
        if (kind != AXI) begin
          wait_edge(release_edge + 2);
        end
        if (kind != CORE) wait_axi_released();
      end
      first_accesses(index + 1, count);
    join
  endtask

  // Records written so far by the case, read back where they were written since the last readback
  task automatic readback(input int unsigned count);
    int checked = 0;
    for (int unsigned k = records_applied; k < count; k++) begin
      expected_record[records[k][77:76]][records[k][71:64]] = records[k][63:0];
      fresh[records[k][77:76]][records[k][71:64]] = 1'b1;
    end
    records_applied = count;
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 256; s++) begin
        if (fresh[c][s]) begin
          check_record(c, s, expected_record[c][s], "readback");
          fresh[c][s] = 1'b0;
          checked++;
        end
      end
    end
    $display("read back %0d records at pair %0d", checked, stream_ptr);
  endtask

  task automatic run_pause_op(input int index);
    logic [7:0] code;
    logic [15:0] aux;
    logic [13:0] address;
    logic [31:0] data;
    code = ops[index][95:88];
    aux = ops[index][63:48];
    address = ops[index][45:32];
    data = ops[index][31:0];
    case (code)
      OP_WRITE: write_expect(address, data, aux[5:4], "write");
      OP_READ: begin
        transfer(1'b0, address, '0, 0);
        if (xfer_answers != 0 && (xfer_resp !== aux[5:4] || (aux[8] && xfer_data !== data))) begin
          fail($sformatf("read of 0x%04x at pair %0d: %s 0x%08x, expected %s 0x%08x", address, stream_ptr,
                         response_name(xfer_resp), xfer_data, response_name(aux[5:4]), data));
        end
      end
      OP_ARM: begin
        arm_pending = 1'b1;
        wait_ticks(4);
      end
      OP_READBACK: readback(data);
      default: fail($sformatf("unknown operation 0x%02x", code));
    endcase
  endtask

  // Record read with the AXI reset first sampled low at clk edge H + offset, while the stream goes
  // on. The bench's master shares the reset, so its valid is low from TA+1: the handshake completes
  // if H <= TA+1, and the read is answered if its answer is accepted by TA+1. A record write that
  // meets the read in the channel's SRAM delays the answer by one axi_clk cycle.
  int axi_read_rounds = 0;
  int axi_read_answered = 0;

  task automatic axi_reset_read(input int index);
    logic [13:0] address;
    logic [63:0] expected;
    int offset;
    int channel;
    int slot;
    int unsigned h;
    int unsigned x;
    int unsigned ta;
    int unsigned handshakes;
    int unsigned answers;
    int unsigned dropped_before;
    bit took;
    bit answered;
    bit must_answer;
    bit may_answer;
    address = ops[index][45:32];
    expected = records[ops[index][31:0]][63:0];
    offset = int'($signed(ops[index][55:48]));
    channel = int'(address[12:11]);
    slot = int'(address[10:3]);
    if (record_latency == 0) check_record(channel, slot, expected, "record read before the AXI resets");

    h = next_axi(next_axi(next_axi(next_axi(last_axi_edge))));
    x = int'(h) + offset;
    ta = ((x - h) % 2 == 0) ? x : x + 1;
    plan_axi_reset(x, x + 8);
    handshakes = ar_handshakes;
    answers = r_answers;
    dropped_before = dropped;
    wait_plan(h);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (ra_pending || last_axi_edge < axi_ra + 2) begin
      @(axi_step);
      if (ar_handshakes != handshakes || last_axi_edge >= ta + 2) s_axi_arvalid = 1'b0;
    end
    took = (ar_handshakes != handshakes);
    answered = (r_answers != answers);
    must_answer = (h <= ta + 2) && (h + record_latency + 2 <= ta);
    may_answer = (h <= ta + 2) && (h + record_latency <= ta);
    axi_read_rounds++;
    $display("AXI reset at H%s%0d (TA=H%s%0d) across a record read of channel %0d slot %0d: %0d handshakes, %0d answers%s",
             offset < 0 ? "" : "+", offset, ta < h ? "-" : "+", ta < h ? h - ta : ta - h, channel, slot,
             ar_handshakes - handshakes, r_answers - answers,
             answered ? $sformatf(", %s at H+%0d", response_name(last_r_resp), last_r_edge - h) : "");
    if (took != (h <= ta + 2)) begin
      fail($sformatf("offset %0d (H=%0d, TA=%0d): %0d handshakes, expected %0d", offset, h, ta, ar_handshakes - handshakes,
                     (h <= ta + 2) ? 1 : 0));
    end else if (took && last_ar_edge != h) begin
      fail($sformatf("offset %0d: handshake at edge %0d, planned at %0d", offset, last_ar_edge, h));
    end
    if (answered && !may_answer) fail($sformatf("offset %0d (H=%0d, TA=%0d): read answered across the reset", offset, h, ta));
    if (!answered && must_answer) fail($sformatf("offset %0d (H=%0d, TA=%0d): read dropped, expected an answer", offset, h, ta));
    if (answered) begin
      axi_read_answered++;
      if (last_r_resp !== OKAY || last_r_data !== expected[31:0]
          || (last_r_edge != h + record_latency && last_r_edge != h + record_latency + 2)) begin
        fail($sformatf("offset %0d: %s 0x%08x at H+%0d, expected OKAY 0x%08x at H+%0d", offset, response_name(last_r_resp),
                       last_r_data, last_r_edge - h, expected[31:0], record_latency));
      end
    end
    if (dropped - dropped_before != ((took && !answered) ? 1 : 0)) begin
      fail($sformatf("offset %0d: %0d transfers dropped at TA+1", offset, dropped - dropped_before));
    end

    // The reset clears the latched high word; the record itself is as it was
    transfer(1'b0, address + 14'd4, '0, axi_ra + 6);
    if (xfer_answers != 0 && (xfer_resp !== OKAY || xfer_data !== '0)) begin
      fail($sformatf("offset %0d: high word at RA+3 %s 0x%08x, expected OKAY 0", offset, response_name(xfer_resp), xfer_data));
    end
    check_record(channel, slot, expected, $sformatf("offset %0d: record after the AXI reset", offset));
  endtask

  // The case's operations: stream ones go on with the pairs, the others stop the stream at their
  // position. A reset takes the first-access operations that follow it.
  task automatic run_ops(input int from);
    int i;
    int count;
    int unsigned position;
    logic [7:0] code;
    i = from;
    while (i < int'(op_count)) begin
      code = ops[i][95:88];
      position = int'(ops[i][87:64]);
      if (code == OP_AUTOARM) begin
        autoarm = int'(ops[i][31:0]);
        i++;
      end else if (code == OP_RESET) begin
        count = 0;
        while (i + 1 + count < int'(op_count) && ops[i + 1 + count][95:88] == OP_FIRST) count++;
        if (int'(ops[i][51:48]) == AXI) stream_limit = next_stop(i + 1 + count);
        else stream_limit = position;
        wait_stream(position);
        if (int'(ops[i][51:48]) != AXI && stream_ptr != position) fail($sformatf("stream passed the reset at %0d", position));
        run_reset(i, count, next_stop(i + 1 + count));
        i += 1 + count;
      end else if (code == OP_AXI_RESET_READ) begin
        stream_limit = next_stop(i + 1);
        wait_stream(position);
        axi_reset_read(i);
        i++;
      end else if (code == OP_FIRST) begin
        fail($sformatf("first access at operation %0d follows no reset", i));
        i++;
      end else begin
        stop_stream_at(position);
        run_pause_op(i);
        i++;
      end
    end
    stop_stream_at(pair_count);
    wait_ticks(SETTLE_CYCLES);
    if (waiting_fraction) fail("trigger fraction still pending at the end");
    if (trigger_seen != trigger_count) fail($sformatf("%0d triggers seen, %0d expected", trigger_seen, trigger_count));
    if (records_applied != record_count) fail($sformatf("%0d of %0d records read back", records_applied, record_count));
    $display("%0d pairs, %0d triggers, %0d records checked, %0d resets, %0d poison pairs offered", stream_ptr,
             trigger_seen, records_applied, resets_done, poison_offered);
  endtask

  // Commit sweep. Each round starts from an active set of zero, and the case's burst writes one
  // record a channel only with the new set loaded. With the AXI reset first sampled low at clk edge
  // W + offset, the load at W+6 is cancelled if the domain is in reset by W+5 (TA+1 <= W+5), and
  // the answer, raised at W+8, is kept if it is accepted by TA+1. With the core reset sampled at
  // T = W + offset the answer comes at the fourth axi_clk edge after W, which the divider's restart
  // can move to W+9, SLVERR if the reset begins by W+6 (T <= W+5), and no set survives the reset.
  int commit_rounds = 0;

  task automatic core_reset_alone(input int unsigned t, input int hold);
    plan_core_reset(t, t + hold);
    open_edge = t + hold + 2;
  endtask

  task automatic commit_round(input bit axi_variant, input int offset);
    int unsigned quiet_pairs;
    int unsigned t;
    int unsigned w;
    int unsigned x;
    int unsigned ta;
    int unsigned stop;
    int unsigned handshakes;
    int unsigned answers;
    bit loaded;
    bit answered;
    logic [1:0] expected;
    string what;
    quiet_pairs = meta[5];
    stream_ptr = 0;
    stream_limit = 0;
    if (axi_variant) begin
      t = with_parity(edges + 3, offset[0]);
      core_reset_alone(t, 3);
      resets_done++;
      stream_limit = quiet_pairs;
      wait_edge(release_edge + 2);
      stop_stream_at(quiet_pairs);
    end
    for (int j = 0; j < int'(op_count); j++) write_expect(ops[j][45:32], ops[j][31:0], OKAY, "shadow coefficient");

    w = next_axi(next_axi(next_axi(next_axi(last_axi_edge))));
    handshakes = aw_handshakes;
    answers = b_answers;
    if (axi_variant) begin
      x = int'(w) + offset;
      ta = ((x - w) % 2 == 0) ? x : x + 1;
      plan_axi_reset(x, x + 8);
      loaded = !(ta + 2 <= w + 5);
      answered = (ta >= w + 8);
      expected = OKAY;
      what = $sformatf("AXI reset at W%s%0d (TA=W+%0d)", offset < 0 ? "" : "+", offset, ta - w);
    end else begin
      t = int'(w) + offset;
      core_reset_alone(t, 6);
      loaded = 1'b0;
      answered = 1'b1;
      expected = (t <= w + 5) ? SLVERR : OKAY;
      what = $sformatf("core reset at W+%0d (T=W+%0d, begins at W+%0d)", offset, t - w, t + 1 - w);
    end
    resets_done++;
    wait_plan(w);
    s_axi_awaddr = ADDR_COMMIT;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    stop = w + 16;
    while (last_axi_edge < stop || (axi_variant && ra_pending)) begin
      @(axi_step);
      if (aw_handshakes != handshakes) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
    end
    commit_rounds++;
    $display("commit, %s: %0d handshakes, %0d answers%s", what, aw_handshakes - handshakes, b_answers - answers,
             (b_answers != answers) ? $sformatf(", %s at W+%0d", response_name(last_b_resp), last_b_edge - w) : "");
    if (aw_handshakes - handshakes != 1 || last_aw_edge != w) begin
      fail($sformatf("commit, %s: %0d handshakes, the last at edge %0d, planned at %0d", what, aw_handshakes - handshakes,
                     last_aw_edge, w));
    end
    if ((b_answers - answers) != (answered ? 1 : 0)) begin
      fail($sformatf("commit, %s: answered %0d times, expected %0d", what, b_answers - answers, answered ? 1 : 0));
    end else if (answered && (last_b_resp !== expected || last_b_edge != next_axi(next_axi(next_axi(next_axi(w)))))) begin
      fail($sformatf("commit, %s: %s at W+%0d, expected %s at W+%0d", what, response_name(last_b_resp), last_b_edge - w,
                     response_name(expected), next_axi(next_axi(next_axi(next_axi(w)))) - w));
    end

    // The burst finds the new set only if it loaded
    if (axi_variant) begin
      wait_edge(axi_ra + 8);
      stream_limit = pair_count;
    end else begin
      stream_ptr = 0;
      stream_limit = pair_count;
    end
    stop_stream_at(pair_count);
    for (int c = 0; c < 4; c++) begin
      read_expect(channel_register(c, OFFSET_REC_PTR), loaded ? 32'h1 : 32'h0,
                  $sformatf("commit, %s: REC_PTR of channel %0d after the burst", what, c));
    end
    if (loaded) begin
      for (int k = 0; k < int'(record_count); k++) begin
        check_record(int'(records[k][79:76]), int'(records[k][71:64]), records[k][63:0],
                     $sformatf("commit, %s", what));
      end
    end
  endtask

  task automatic run_commit();
    if (record_count != 4 || meta[5] == 0) fail("commit case needs one record a channel and its commit pair");
    for (int offset = -1; offset <= 9; offset++) commit_round(1'b1, offset);
    for (int offset = 0; offset <= 8; offset++) commit_round(1'b0, offset);
    $display("%0d commits swept", commit_rounds);
  endtask

  // Reads of core registers with the core reset sampled low at T = H + offset (interface, Transfers
  // across a reset, read of a core register): SLVERR with data 0 if C+2 <= H <= R+3, else OKAY at
  // H+2 with the value before the reset if E <= T+1 and the reset value 0 from E = T+3, and each bit
  // of either where E = T+2. C is the first axi_clk edge at or after T+2.
  int either_reads = 0;
  int core_read_rounds = 0;

  task automatic start_mbist(input bit finish);
    int polls = 0;
    write_expect(ADDR_MBIST_CTRL, 32'h1, OKAY, "memory test start");
    if (!finish) begin
      wait_ticks(16);
      return;
    end
    do begin
      wait_ticks(200);
      transfer(1'b0, ADDR_MBIST_STATUS, '0, 0);
      polls++;
    end while (xfer_data[0] !== 1'b0 && polls < 40);
    if (xfer_data[1:0] !== 2'b10) fail($sformatf("memory test did not end: MBIST_STATUS 0x%08x", xfer_data));
  endtask

  task automatic core_read_round(input logic [13:0] address, input logic [31:0] held, input int offset, input string what);
    int unsigned h;
    int unsigned t;
    int unsigned c_edge;
    int unsigned e;
    int unsigned answers;
    bit expect_okay;
    logic [31:0] expected;
    logic [31:0] either;
    h = next_axi(next_axi(next_axi(next_axi(next_axi(next_axi(last_axi_edge))))));
    t = int'(h) + offset;
    answers = r_answers;
    core_reset_alone(t, 12);
    open_edge = 0;
    resets_done++;
    transfer(1'b0, address, '0, h);
    wait_edge(release_edge + 16);
    c_edge = ((t + 2 - h) % 2 == 0) ? t + 2 : t + 3;
    e = h + 2;
    expect_okay = (h < c_edge + 2);
    expected = (expect_okay && e <= t + 1) ? held : 32'h0;
    either = (expect_okay && e == t + 2) ? held : 32'h0;
    if (either != 0) either_reads++;
    core_read_rounds++;
    if (r_answers - answers != 1) fail($sformatf("%s, offset %0d: answered %0d times", what, offset, r_answers - answers));
    $display("%s, core reset at H%s%0d (C=H+%0d): %s 0x%08x at H+%0d", what, offset < 0 ? "" : "+", offset, c_edge - h,
             response_name(xfer_resp), xfer_data, xfer_answer_edge - h);
    if (xfer_resp !== (expect_okay ? OKAY : SLVERR) || $isunknown(xfer_data)
        || (xfer_data & ~either) !== (expected & ~either) || xfer_answer_edge != e) begin
      fail($sformatf("%s, offset %0d (H=%0d, T=%0d, C=%0d): expected %s 0x%08x (either value in 0x%08x) at H+2, seen %s 0x%08x at H+%0d",
                     what, offset, h, t, c_edge, expect_okay ? "OKAY" : "SLVERR", expected, either,
                     response_name(xfer_resp), xfer_data, xfer_answer_edge - h));
    end
  endtask

  task automatic run_core_reads();
    logic [31:0] result [4];
    logic [31:0] status;
    int faulty;
    idle_traffic = 1'b1;
    for (int c = 0; c < 4; c++) write_expect(channel_register(c, OFFSET_TRK_INIT), LOW_INIT, OKAY, "TRK_INIT");
    wait_ticks(40);
    for (int c = 0; c < 4; c++) read_expect(channel_register(c, OFFSET_THRESH), THRESH_LOW_INIT, "THRESH before the sweep");

    // A full memory test gives the results that the reads at the reset compare with
    start_mbist(1'b1);
    status = xfer_data;
    faulty = -1;
    for (int c = 0; c < 4; c++) begin
      transfer(1'b0, ADDR_MBIST_RESULT + 14'(4 * c), '0, 0);
      result[c] = xfer_data;
      if (faulty < 0 && xfer_data[31] === 1'b1) faulty = c;
    end
    $display("memory test: MBIST_STATUS 0x%08x, results 0x%08x 0x%08x 0x%08x 0x%08x", status, result[0], result[1],
             result[2], result[3]);
    if (faulty < 0) begin
      fail("no SRAM reports a fault; the run needs a fault from the SRAM model (+mbist_fault<c>)");
      return;
    end

    for (int offset = -6; offset <= 6; offset++) begin
      wait_ticks(40);
      core_read_round(channel_register((offset + 6) % 4, OFFSET_THRESH), THRESH_LOW_INIT, offset, "THRESH");
    end
    for (int offset = -6; offset <= 6; offset++) begin
      start_mbist(1'b0);
      core_read_round(ADDR_MBIST_STATUS, 32'h1, offset, "MBIST_STATUS while the test runs");
    end
    for (int offset = -6; offset <= 6; offset++) begin
      start_mbist(1'b1);
      core_read_round(ADDR_MBIST_RESULT + 14'(4 * faulty), result[faulty], offset, $sformatf("MBIST_RESULT[%0d]", faulty));
    end
    $display("%0d core register reads across a core reset, %0d at E=T+2 taken with either value per bit", core_read_rounds,
             either_reads);
  endtask

  // Main sequence
  initial begin
    int leading;
    if (!$value$plusargs("case=%s", case_name)) case_name = "powerup";
    if (!$value$plusargs("rate=%d", rate)) rate = 1;
    if (!$value$plusargs("core_edges=%d", core_edges)) core_edges = 3;
    if (!$value$plusargs("settings_offset=%d", settings_offset)) settings_offset = 8;
    run_name = $sformatf("%s rate=%0d", case_name, rate);
    if (case_name == "powerup") run_name = $sformatf("%s core_edges=%0d settings_offset=%0d", run_name, core_edges,
                                                     settings_offset);
    if (rate != 1 && rate != 3) begin
      fail("+rate must be 1 or 3");
      finish_run();
    end
    if (core_edges < 3 || settings_offset <= -core_edges) begin
      fail("the power-up needs rst_n low at three edges at least and s_axi_aresetn low at the first edge");
      finish_run();
    end
    if (settings_offset < 4) $display("s_axi_aresetn released at R%s%0d, outside the power-up order",
                                      settings_offset < 0 ? "" : "+", settings_offset);
    open_edge = core_edges + 1 + settings_offset + 2;
    leading = 0;
    if (case_name != "core_reads") load_case();
    else watchdog_limit = 260000;
    if (case_name == "powerup" || case_name == "resets" || case_name == "first_access" || case_name == "axi_record") begin
      while (leading < int'(op_count) && ops[leading][95:88] == OP_FIRST) leading++;
      power_up(0, leading, next_stop(leading));
      run_ops(leading);
      if (axi_read_rounds != 0) begin
        $display("%0d record reads with the AXI reset across them, %0d answered", axi_read_rounds, axi_read_answered);
      end
    end else if (case_name == "commit") begin
      power_up(0, 0, 0);
      run_commit();
    end else if (case_name == "core_reads") begin
      power_up(0, 0, 0);
      run_core_reads();
    end else begin
      fail($sformatf("no case %s", case_name));
    end
    if (errors == 0) $display("PASS %s", run_name);
    $display("FIGURE cycles %0d", edges);
    finish_run();
  end

endmodule
