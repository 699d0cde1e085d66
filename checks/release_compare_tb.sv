// Cycle-by-cycle comparison of the top with the RTL of release 1.0 (module
// names prefixed r10_), on one random stimulus: valid patterns, host writes
// of every channel setting with deskew up to 31, coefficient commits, host
// reads of registers and records, and both resets at random times. Every
// output, each tile's valid input, the pair that its input register takes,
// its thresholds and each record SRAM port are compared at the middle of
// every clk cycle. Between steps the tile input may differ, since release
// 1.1 holds the last valid pair there. From release 1.4 (+revision=1) the
// read data of ID[7:4] and STATUS[3] are compared with REVISION and with
// TRIGGERED as the specification derives it from the ports, and not with
// release 1.0. From release 2.1 (+revision=3) release 1.0 is given only the
// pairs that the sample port takes after each core reset.
module release_compare_tb;

  localparam real PERIOD_NS = 7.111;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [79:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        trig_arm = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic [13:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [13:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;

  // Outputs of the design and of release 1.0
  logic        trig_strobe [2];
  logic [31:0] trig_index [2];
  logic [3:0]  trig_mask [2];
  logic [5:0]  trig_frac [2];
  logic        trig_frac_valid [2];
  logic        s_axi_aclk [2];
  logic        s_axi_awready [2];
  logic        s_axi_wready [2];
  logic [1:0]  s_axi_bresp [2];
  logic        s_axi_bvalid [2];
  logic        s_axi_arready [2];
  logic [31:0] s_axi_rdata [2];
  logic [1:0]  s_axi_rresp [2];
  logic        s_axi_rvalid [2];
  logic [23:0] scan_out [2];

  albertite_trg dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .trig_arm        (trig_arm),
    .trig_strobe     (trig_strobe[0]),
    .trig_index      (trig_index[0]),
    .trig_mask       (trig_mask[0]),
    .trig_frac       (trig_frac[0]),
    .trig_frac_valid (trig_frac_valid[0]),
    .s_axi_aclk      (s_axi_aclk[0]),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready[0]),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready[0]),
    .s_axi_bresp     (s_axi_bresp[0]),
    .s_axi_bvalid    (s_axi_bvalid[0]),
    .s_axi_bready    (1'b1),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready[0]),
    .s_axi_rdata     (s_axi_rdata[0]),
    .s_axi_rresp     (s_axi_rresp[0]),
    .s_axi_rvalid    (s_axi_rvalid[0]),
    .s_axi_rready    (1'b1),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (24'h0),
    .scan_out        (scan_out[0])
  );

  r10_albertite_trg golden (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_data        (smp_data),
    .smp_valid       (golden_valid),
    .trig_arm        (trig_arm),
    .trig_strobe     (trig_strobe[1]),
    .trig_index      (trig_index[1]),
    .trig_mask       (trig_mask[1]),
    .trig_frac       (trig_frac[1]),
    .trig_frac_valid (trig_frac_valid[1]),
    .s_axi_aclk      (s_axi_aclk[1]),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready[1]),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready[1]),
    .s_axi_bresp     (s_axi_bresp[1]),
    .s_axi_bvalid    (s_axi_bvalid[1]),
    .s_axi_bready    (1'b1),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready[1]),
    .s_axi_rdata     (s_axi_rdata[1]),
    .s_axi_rresp     (s_axi_rresp[1]),
    .s_axi_rvalid    (s_axi_rvalid[1]),
    .s_axi_rready    (1'b1),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (24'h0),
    .scan_out        (scan_out[1])
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Compared signals
  `define CHANNEL_PROBE(top, c) \
    (top.u_channel``c.advance ? top.u_channel``c.smp_in : 20'h0), top.u_channel``c.valid_in, top.u_spine``c.ram_enable, top.u_spine``c.ram_write, \
    top.u_spine``c.ram_address, top.u_spine``c.ram_write_data, top.u_spine``c.thr_high, top.u_spine``c.thr_low

  localparam int PROBE_BITS = 1 + 32 + 4 + 6 + 1 + 1 + 1 + 1 + 2 + 1 + 1 + 32 + 2 + 1 + 24 + 4 * (20 + 1 + 1 + 1 + 8 + 64 + 12 + 12);

  logic [PROBE_BITS-1:0] probe [2];

  // The read data is compared on its own, against release 1.0 outside the
  // bits that the model gives
  assign probe[0] = {trig_strobe[0], trig_index[0], trig_mask[0], trig_frac[0], trig_frac_valid[0],
                     s_axi_aclk[0], s_axi_awready[0], s_axi_wready[0], s_axi_bresp[0], s_axi_bvalid[0],
                     s_axi_arready[0], 32'h0, s_axi_rresp[0], s_axi_rvalid[0], scan_out[0],
                     `CHANNEL_PROBE(dut, 0), `CHANNEL_PROBE(dut, 1), `CHANNEL_PROBE(dut, 2),
                     `CHANNEL_PROBE(dut, 3)};
  assign probe[1] = {trig_strobe[1], trig_index[1], trig_mask[1], trig_frac[1], trig_frac_valid[1],
                     s_axi_aclk[1], s_axi_awready[1], s_axi_wready[1], s_axi_bresp[1], s_axi_bvalid[1],
                     s_axi_arready[1], 32'h0, s_axi_rresp[1], s_axi_rvalid[1], scan_out[1],
                     `CHANNEL_PROBE(golden, 0), `CHANNEL_PROBE(golden, 1), `CHANNEL_PROBE(golden, 2),
                     `CHANNEL_PROBE(golden, 3)};

  // Random numbers, the same on every simulator
  logic [31:0] state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // Run figures
  int cycles = 100000;
  int cycle = 0;
  int mismatches = 0;
  int triggers = 0;
  int record_writes = 0;
  int deskew_writes = 0;
  int setting_writes = 0;
  int commits = 0;
  int reads = 0;
  int core_resets = 0;
  int axi_resets = 0;
  int valid_cycles = 0;
  bit done = 1'b0;

  // TRIGGERED by the specification's cycle rules, from rst_n and trig_arm as
  // each clk edge samples them and trig_strobe after the edge. In the
  // middle of the cycle after edge n, triggered holds the flag after edge n
  // and triggered_before the flag after edge n-1. The core is in reset after
  // edge n when rst_n was sampled low at edge n-1 or n-2.
  //
  // A status read registered at edge n returns the flag after edge n here,
  // because axi_clk rises a delta after clk in a zero-delay simulation. On
  // silicon the register's hold check makes it take the flag after edge
  // n-1, so the reads registered at an edge that changes the flag are
  // counted.
  int revision = 0;

  // Release 2.1's sample port (Albertite-TRG interface, section Samples
  // after a core reset), from the pins as the clk edges sample them: the
  // west group's clear follows rst_n through two stages, its wait flag is
  // set there, and it clears once two stages give s_axi_aresetn high. The
  // pair at an edge is taken if the flag is clear or the stages give 1.
  // +unmasked gives release 1.0 every pair, which must fail.
  logic [1:0] core_stages = 2'b00;
  logic [1:0] settings_stages = 2'b00;
  logic       port_wait = 1'b1;
  bit         unmasked = 1'b0;
  logic       golden_valid;

  assign golden_valid = smp_valid && (revision < 3 || unmasked || !port_wait || settings_stages[1]);

  always @(posedge clk) begin
    core_stages <= {core_stages[0], rst_n};
    settings_stages <= {settings_stages[0], s_axi_aresetn};
    if (!core_stages[0] || !core_stages[1]) port_wait <= 1'b1;
    else if (settings_stages[1]) port_wait <= 1'b0;
  end
  bit triggered = 1'b0;
  bit triggered_before = 1'b0;
  bit arm_sampled = 1'b0;
  bit arm_before = 1'b0;
  bit strobe_before = 1'b0;
  logic rst_sampled [3] = '{1'b0, 1'b0, 1'b0};
  logic arm_next = 1'b0;
  bit waiting = 1'b0;
  int strobe_sets = 0;
  int arm_clears = 0;
  int wait_clears = 0;
  int strobe_arms = 0;
  int reset_clears = 0;

  // After an arm edge at a strobe's edge or during the wait for its
  // fraction, the arm input rests and STATUS is read next, so that the flag
  // these edges leave is seen
  int arm_rest = 0;
  bit status_wanted = 1'b0;
  int status_aimed = 0;

  task automatic step_model();
    bit arm_taken;
    bit strobe_rise;
    triggered_before = triggered;
    if (rst_sampled[1] !== 1'b1 || rst_sampled[2] !== 1'b1) begin
      if (triggered) reset_clears++;
      triggered = 1'b0;
      arm_sampled = 1'b0;
      arm_before = 1'b0;
      waiting = 1'b0;
    end else begin
      arm_taken = arm_sampled && !arm_before;
      strobe_rise = trig_strobe[0] === 1'b1 && !strobe_before;
      if (strobe_rise) begin
        triggered = 1'b1;
        strobe_sets++;
        if (arm_taken) strobe_arms++;
      end else if (arm_taken) begin
        if (triggered) arm_clears++;
        if (triggered && waiting) wait_clears++;
        triggered = 1'b0;
      end
      if (arm_taken && (strobe_rise || waiting)) begin
        arm_rest = 200;
        status_wanted = 1'b1;
      end
      if (strobe_rise) waiting = 1'b1;
      else if (trig_frac_valid[0] === 1'b1) waiting = 1'b0;
      arm_before = arm_sampled;
      arm_sampled = arm_next;
    end
    strobe_before = (trig_strobe[0] === 1'b1);

    // What the next edge samples, driven half a nanosecond after this one
    rst_sampled[2] = rst_sampled[1];
    rst_sampled[1] = rst_sampled[0];
    rst_sampled[0] = rst_n;
    arm_next = trig_arm;
  endtask

  // The read whose data s_axi_rdata holds, and the bits of it that the model
  // gives. The data stays until the next read's response or an AXI reset.
  logic [13:0] read_address = '0;
  logic [31:0] model_mask = '0;
  logic [31:0] model_bits = '0;
  bit rvalid_before = 1'b0;
  int model_mismatches = 0;
  int id_reads = 0;
  int status_set = 0;
  int status_clear = 0;
  int status_at_change = 0;

  task automatic take_response();
    if ((&dut.axi_rst_n) !== 1'b1) begin
      model_mask = '0;
    end else if (s_axi_rvalid[0] === 1'b1 && !rvalid_before) begin
      model_mask = '0;
      if (s_axi_rresp[1] === 2'b00 && read_address[13:2] == 12'h000) begin
        id_reads++;
        if (revision != 0) begin
          model_mask = 32'h0000_00F0;
          model_bits = {24'h0, 4'(revision), 4'h0};
        end
      end
      if (s_axi_rresp[1] === 2'b00 && read_address[13:2] == 12'h002) begin
        if (triggered && s_axi_rdata[1][0] === 1'b0) status_set++;
        else status_clear++;
        if (triggered != triggered_before) status_at_change++;
        if (revision != 0) begin
          model_mask = 32'h0000_0008;
          model_bits = {28'h0, triggered && s_axi_rdata[1][0] === 1'b0, 3'h0};
        end
      end
    end
    rvalid_before = (s_axi_rvalid[0] === 1'b1);
  endtask

  always @(negedge clk) begin
    cycle++;
    step_model();
    take_response();
    if (probe[0] !== probe[1] || (s_axi_rdata[0] & ~model_mask) !== (s_axi_rdata[1] & ~model_mask)) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("mismatch at cycle %0d: design %h", cycle, probe[0] ^ probe[1]);
        $display("  trig %b/%b index %h/%h rdata %h/%h rvalid %b/%b", trig_strobe[0], trig_strobe[1],
                 trig_index[0], trig_index[1], s_axi_rdata[0], s_axi_rdata[1], s_axi_rvalid[0], s_axi_rvalid[1]);
      end
    end
    if ((s_axi_rdata[0] & model_mask) !== (model_bits & model_mask)) begin
      model_mismatches++;
      if (model_mismatches <= 10) begin
        $display("model mismatch at cycle %0d: read of 0x%04x gave %h, the specification %h in bits %h", cycle,
                 read_address, s_axi_rdata[0], model_bits, model_mask);
      end
    end
    if (trig_strobe[0] === 1'b1) triggers++;
    if (smp_valid) valid_cycles++;
    for (int c = 0; c < 4; c++) begin
      logic written;
      case (c)
        0: written = dut.u_spine0.ram_write === 1'b1;
        1: written = dut.u_spine1.ram_write === 1'b1;
        2: written = dut.u_spine2.ram_write === 1'b1;
        default: written = dut.u_spine3.ram_write === 1'b1;
      endcase
      if (written) record_writes++;
    end
  end

  // Samples of the traffic case, in valid patterns that change every few
  // thousand cycles, with other data while valid is low
  localparam int PAIRS = 8200;
  logic [79:0] pairs [PAIRS];
  int pattern = 0;
  int pattern_left = 0;
  int phase = 0;
  int pair_index = 0;

  always @(posedge clk) begin
    bit allow;
    #0.5;
    if (pattern_left == 0) begin
      pattern = below(5);
      pattern_left = 500 + below(4000);
    end
    pattern_left--;
    case (pattern)
      0: allow = 1'b1;
      1: allow = (phase == 0);
      2: allow = below(2) == 0;
      3: allow = below(10) == 0;
      default: allow = 1'b0;
    endcase
    phase = (phase + 1) % 3;
    smp_valid = allow;
    if (allow) begin
      smp_data = pairs[pair_index];
      pair_index = (pair_index + 1) % PAIRS;
    end else begin
      smp_data = {random_word(), random_word(), random_word()};
    end
  end

  // Arm input, toggled seldom, and in stretches every few cycles, so that
  // arm edges meet strobes and the waits for a fraction
  int arm_rate = 300;

  always @(posedge clk) begin
    #0.5;
    if (below(4000) == 0) arm_rate = (arm_rate == 300) ? 4 : 300;
    if (arm_rest > 0) arm_rest--;
    else if (below(arm_rate) == 0) trig_arm = ~trig_arm;
  end

  // Core reset pulses at any time, also within host transfers
  always @(posedge clk) begin
    #0.5;
    if (cycle > 200 && rst_n && below(4000) == 0) begin
      rst_n = 1'b0;
      core_resets++;
      repeat (1 + below(12)) @(posedge clk);
      #0.5;
      rst_n = 1'b1;
    end
  end

  // Host transfers on the forwarded AXI clock; ready and valid are sampled
  // in the middle of the cycle, before the edge that takes them
  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    int waited = 0;
    @(posedge s_axi_aclk[0]);
    #0.5;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!(address_taken && data_taken)) begin
      bit address_now;
      bit data_now;
      @(negedge s_axi_aclk[0]);
      address_now = s_axi_awvalid && s_axi_awready[0] === 1'b1;
      data_now = s_axi_wvalid && s_axi_wready[0] === 1'b1;
      @(posedge s_axi_aclk[0]);
      #0.5;
      if (address_now) begin
        s_axi_awvalid = 1'b0;
        address_taken = 1'b1;
      end
      if (data_now) begin
        s_axi_wvalid = 1'b0;
        data_taken = 1'b1;
      end
      waited++;
      if (waited > 200) $fatal(1, "COMPARE FAIL: write to %h not taken", address);
    end
    while (s_axi_bvalid[0] !== 1'b1) begin
      @(negedge s_axi_aclk[0]);
      waited++;
      if (waited > 400) $fatal(1, "COMPARE FAIL: write to %h not answered", address);
    end
    @(posedge s_axi_aclk[0]);
  endtask

  task automatic axi_read(input logic [13:0] address);
    bit taken = 1'b0;
    int waited = 0;
    @(posedge s_axi_aclk[0]);
    #0.5;
    read_address = address;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (!taken) begin
      @(negedge s_axi_aclk[0]);
      taken = s_axi_arready[0] === 1'b1;
      @(posedge s_axi_aclk[0]);
      #0.5;
      if (taken) s_axi_arvalid = 1'b0;
      waited++;
      if (waited > 200) $fatal(1, "COMPARE FAIL: read of %h not taken", address);
    end
    while (s_axi_rvalid[0] !== 1'b1) begin
      @(negedge s_axi_aclk[0]);
      waited++;
      if (waited > 400) $fatal(1, "COMPARE FAIL: read of %h not answered", address);
    end
    @(posedge s_axi_aclk[0]);
    reads++;
  endtask

  // Settings of the traffic case, and random ones
  localparam logic [31:0] COEF_SET [6] = '{32'h513, 32'h1a3, 32'h0ec, 32'h099, 32'h068, 32'h047};

  task automatic load_coefficients();
    for (int j = 0; j < 6; j++) axi_write(14'h0040 + 14'(4 * j), COEF_SET[j], 4'hF);
    axi_write(14'h0010, 32'h1, 4'hF);
    commits++;
  endtask

  task automatic load_settings(input int c);
    logic [13:0] base;
    base = 14'h0100 + 14'(64 * c);
    axi_write(base + 14'h04, 32'h3, 4'hF);
    axi_write(base + 14'h0C, 32'h0190_0028, 4'hF);
    axi_write(base + 14'h18, 32'h0190_0008, 4'hF);
    axi_write(base + 14'h1C, 32'hFFFF_0014, 4'hF);
    axi_write(base + 14'h08, 32'h0000_7301, 4'hF);
    setting_writes += 5;
  endtask

  task automatic random_setting();
    int c;
    int offset;
    logic [31:0] data;
    c = below(4);
    offset = below(8);
    data = random_word();
    case (offset)
      0: data = 32'(below(32));
      1: data = 32'(below(10));
      2: data = {16'h0, 4'(7 + below(6)), 4'(2 + below(4)), 7'h0, 1'(below(4) != 0)};
      3: data = {4'h0, 12'(200 + below(1200)), 4'h0, 12'(below(200))};
      5: data = 32'(below(4) == 0 ? 0 : below(3000));
      6: data = {16'(100 + below(2000)), 16'(below(20))};
      7: data = {16'(below(4) == 0 ? 16'hFFFF : 16'(50 + below(3000))), 16'(below(40))};
      default: ;
    endcase
    axi_write(14'h0100 + 14'(64 * c + 4 * offset), data, below(8) == 0 ? 4'(random_word()) : 4'hF);
    setting_writes++;
    if (offset == 0) deskew_writes++;
  endtask

  // ID and STATUS are read often, so that TRIGGERED is seen both ways
  task automatic random_read();
    case (below(5))
      0: axi_read(14'(4 * below(4)));
      1: axi_read(14'h0040 + 14'(4 * below(8)));
      2: axi_read(14'h0100 + 14'(64 * below(4) + 4 * below(10)));
      4: axi_read(below(3) == 0 ? 14'h0000 : 14'h0008);
      default: begin
        int c;
        int slot;
        c = below(4);
        slot = below(256);
        axi_read(14'h2000 + 14'(2048 * c + 8 * slot));
        axi_read(14'h2000 + 14'(2048 * c + 8 * slot + 4));
      end
    endcase
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) state = 32'(seed) ^ 32'h2545_F491;
    void'($value$plusargs("revision=%d", revision));
    unmasked = $test$plusargs("unmasked");
    if (state == 0) state = 32'h1;
    void'($value$plusargs("cycles=%d", cycles));
    $readmemh("tests/cases/traffic/pairs.hex", pairs);

    repeat (6) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    #0.5;
    s_axi_aresetn = 1'b1;
    repeat (8) @(posedge clk);

    load_coefficients();
    for (int c = 0; c < 4; c++) load_settings(c);

    while (cycle < cycles) begin
      int choice;
      if (status_wanted) begin
        status_wanted = 1'b0;
        status_aimed++;
        axi_read(14'h0008);
      end
      choice = below(100);
      if (choice < 45) random_setting();
      else if (choice < 80) random_read();
      else if (choice < 88) begin
        for (int j = 0; j < 2; j++) axi_write(14'h0040 + 14'(4 * below(8)), random_word() & 32'h0FFF, 4'hF);
        load_coefficients();
      end else if (choice < 93) load_settings(below(4));
      else if (choice < 96) axi_write(14'h0004, 32'(below(16)), 4'hF);
      else if (choice < 98) begin
        @(posedge clk);
        #0.5;
        s_axi_aresetn = 1'b0;
        axi_resets++;
        repeat (2 + below(20)) @(posedge clk);
        #0.5;
        s_axi_aresetn = 1'b1;
        repeat (8) @(posedge clk);
        if (below(2) == 0) load_coefficients();
      end else begin
        repeat (below(3000)) begin
          @(posedge clk);
          if (status_wanted) break;
        end
      end
    end

    $display("compared %0d cycles: %0d valid, %0d triggers, %0d record writes, %0d setting writes (%0d deskew), %0d commits, %0d reads, %0d core resets, %0d AXI resets",
             cycle, valid_cycles, triggers, record_writes, setting_writes, deskew_writes, commits, reads,
             core_resets, axi_resets);
    $display("compared reads: %0d of ID, %0d of STATUS with TRIGGERED 1 and %0d with TRIGGERED 0 by the specification (%0d at an edge that changed it), %s",
             id_reads, status_set, status_clear, status_at_change,
             revision == 0 ? "all bits against release 1.0" : $sformatf("ID[7:4] and STATUS[3] against REVISION %0d and TRIGGERED", revision));
    $display("TRIGGERED by the specification: set by %0d strobes, %0d of them with an arm edge at the same edge, cleared by %0d arm edges (%0d during the wait for the fraction) and by %0d core resets, %0d STATUS reads after such arm edges",
             strobe_sets, strobe_arms, arm_clears, wait_clears, reset_clears, status_aimed);
    if (mismatches != 0) $display("COMPARE FAIL: %0d cycles differ from release 1.0", mismatches);
    if (model_mismatches != 0) begin
      $display("COMPARE FAIL: %0d cycles of read data differ from the specification's REVISION and TRIGGERED",
               model_mismatches);
    end
    if (triggers < 5 || record_writes < 20 || deskew_writes < 10 || core_resets < 2 || axi_resets < 2) begin
      $display("COMPARE FAIL: the stimulus did not reach triggers, records, deskew writes and both resets");
    end
    if (id_reads == 0 || status_set == 0 || status_clear == 0) begin
      $display("COMPARE FAIL: the stimulus did not read ID, and STATUS with TRIGGERED both 1 and 0");
    end
    if (mismatches != 0 || model_mismatches != 0) $fatal(1, "mismatch");
    if (triggers < 5 || record_writes < 20 || deskew_writes < 10 || core_resets < 2 || axi_resets < 2
        || id_reads == 0 || status_set == 0 || status_clear == 0) begin
      $fatal(1, "thin stimulus");
    end
    $display("COMPARE PASS: every compared signal equals release 1.0 in every cycle%s",
             revision == 0 ? "" : ", and ID[7:4] and STATUS[3] the specification");
    $finish;
  end

endmodule
