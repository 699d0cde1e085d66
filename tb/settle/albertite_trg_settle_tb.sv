// Settle runs of albertite_trg: with tracking on, a burst ends once the input is back at the level that it
// had before the burst, for a DC offset, for noise, and after TRK_TIMEOUT has brought the thresholds to the
// noise (*Albertite-TRG specification*, sections Peak follower, Hysteresis and Threshold tracker)
`timescale 1ns / 1ps

module albertite_trg_settle_tb;

  localparam int MAX_PAIRS = 8192;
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
  localparam int OFFSET_REC_PTR = 'h20;
  localparam int OFFSET_THRESH = 'h24;
  localparam logic [31:0] ID_REVISION3 = 32'h5447_0038;

  // Windowed Hilbert set for NCOEF 8: round(4096 / (pi (2j-1)) (0.54 + 0.46 cos(pi (2j-1) / 32)))
  localparam logic [11:0] COEFFICIENTS [NCOEF] = '{12'd1301, 12'd426, 12'd247, 12'd167, 12'd121, 12'd90,
                                                   12'd68, 12'd51};

  // Stimulus, the same on all four channels, aligned sample t = 2p + h of pair p: a DC offset, or noise
  // v mod (2m + 1) - m for the successive states v of a 32-bit xorshift generator (shifts 13, 17, 5) from
  // NOISE_SEED, one state a sample from t = 0 on, plus round(AMPLITUDE sin(TONE_STEP n)), n = t - 2s, in
  // each tone window of pairs s to s + TONE_PAIRS - 1. Each case writes TRK_INIT, RELEASE and TRK_CTRL to
  // every channel, so TRK_TIMEOUT keeps its reset value of 4096, and arms the trigger before the first
  // pair. STIMULUS_SUM, the sum of (t + 1) times the 10-bit sample t modulo 2^32, checks that the bench
  // drives what the reference model took.
  //
  // offset_1, offset_2_floor40, offset_minus3: a DC offset of 1, 2 (FLOOR_INIT 40) or -3 LSB and one
  // tone. noise: noise of -1 to 1 LSB and one tone. Release 2.2 ended none of these bursts. timeout:
  // TRK_CTRL 0xC401 (KMIN 4, KMAX 12), RELEASE 4, four short tones on noise of -3 to 3 LSB and then
  // noise alone: once no burst has started for TRK_TIMEOUT steps, the peak average learns the noise, the
  // thresholds come down to it and the noise starts short bursts, each of which must end and write its
  // record, so REC_PTR keeps advancing; release 2.2 wrote 9 records, the four tones' and five of the
  // noise's, and then stayed in the next burst. floor_from_below: TRK_CTRL 0x9901 (KMIN and KMAX 9, so
  // the shift k is 9), FLOOR_INIT 0 and PEAK_INIT 16, a DC offset of 3 LSB and one tone: the floor average
  // reaches the offset's y of 3 (F = 768) exactly from below, the last 511 of its 768 steps by its step of
  // at least 1/256 alone, well before the tone, so both thresholds are the bound, 4, and the tone's burst
  // ends when y is back at 3. Without that step the floor stops 511 below, at 257, the bound is 3, the
  // offset's own level, and the burst never ends.

  // The reference model gave these; tb/settle/settle_expect.py prints them
  localparam logic [31:0] NOISE_SEED = 32'h2545_F491;
  localparam real AMPLITUDE = 400.0;
  localparam real TONE_STEP = 0.9;
  localparam int TONE_READ_PAIRS = 48;

  // offset_1: 1 record a channel
  //   slot 0: start index 784 fraction 14, peak 463, width 452, qualified 1
  localparam logic [31:0] OFFSET_1_TRK_INIT = 32'h0190_0000;
  localparam logic [31:0] OFFSET_1_RELEASE = 32'd6;
  localparam logic [31:0] OFFSET_1_TRK_CTRL = 32'h0000_4001;
  localparam int OFFSET_1_PAIRS = 1500;
  localparam int OFFSET_1_OFFSET = 1;
  localparam int OFFSET_1_NOISE = 0;
  localparam int OFFSET_1_TONE_FIRST = 400;
  localparam int OFFSET_1_TONE_PAIRS = 100;
  localparam int OFFSET_1_TONE_SPACING = 0;
  localparam int OFFSET_1_TONES = 1;
  localparam logic [31:0] OFFSET_1_STIMULUS_SUM = 32'h050C_FA76;
  localparam logic [31:0] OFFSET_1_REC_PTR = 32'h0000_0001;
  localparam logic [31:0] OFFSET_1_THRESH = 32'h0008_000F;
  localparam logic [63:0] OFFSET_1_RECORD [1] = '{
    64'h8710_73CE_0000_0310
  };
  localparam int OFFSET_1_END_STEP = 845;
  localparam logic [31:0] OFFSET_1_END_INDEX = 32'd1688;
  localparam logic [5:0] OFFSET_1_END_FRACTION = 6'd0;
  localparam logic [31:0] OFFSET_1_STATUS = 32'h8;

  // offset_2_floor40: 1 record a channel
  //   slot 0: start index 784 fraction 16, peak 463, width 426, qualified 1
  localparam logic [31:0] OFFSET_2_FLOOR40_TRK_INIT = 32'h0190_0028;
  localparam logic [31:0] OFFSET_2_FLOOR40_RELEASE = 32'd6;
  localparam logic [31:0] OFFSET_2_FLOOR40_TRK_CTRL = 32'h0000_4001;
  localparam int OFFSET_2_FLOOR40_PAIRS = 1500;
  localparam int OFFSET_2_FLOOR40_OFFSET = 2;
  localparam int OFFSET_2_FLOOR40_NOISE = 0;
  localparam int OFFSET_2_FLOOR40_TONE_FIRST = 400;
  localparam int OFFSET_2_FLOOR40_TONE_PAIRS = 100;
  localparam int OFFSET_2_FLOOR40_TONE_SPACING = 0;
  localparam int OFFSET_2_FLOOR40_TONES = 1;
  localparam logic [31:0] OFFSET_2_FLOOR40_STIMULUS_SUM = 32'h0551_AA72;
  localparam logic [31:0] OFFSET_2_FLOOR40_REC_PTR = 32'h0000_0001;
  localparam logic [31:0] OFFSET_2_FLOOR40_THRESH = 32'h0009_0010;
  localparam logic [63:0] OFFSET_2_FLOOR40_RECORD [1] = '{
    64'h86A8_73D0_0000_0310
  };
  localparam int OFFSET_2_FLOOR40_END_STEP = 819;
  localparam logic [31:0] OFFSET_2_FLOOR40_END_INDEX = 32'd1636;
  localparam logic [5:0] OFFSET_2_FLOOR40_END_FRACTION = 6'd0;
  localparam logic [31:0] OFFSET_2_FLOOR40_STATUS = 32'h8;

  // offset_minus3: 1 record a channel
  //   slot 0: start index 784 fraction 18, peak 465, width 407, qualified 1
  localparam logic [31:0] OFFSET_MINUS3_TRK_INIT = 32'h0190_0000;
  localparam logic [31:0] OFFSET_MINUS3_RELEASE = 32'd6;
  localparam logic [31:0] OFFSET_MINUS3_TRK_CTRL = 32'h0000_4001;
  localparam int OFFSET_MINUS3_PAIRS = 1500;
  localparam int OFFSET_MINUS3_OFFSET = -3;
  localparam int OFFSET_MINUS3_NOISE = 0;
  localparam int OFFSET_MINUS3_TONE_FIRST = 400;
  localparam int OFFSET_MINUS3_TONE_PAIRS = 100;
  localparam int OFFSET_MINUS3_TONE_SPACING = 0;
  localparam int OFFSET_MINUS3_TONES = 1;
  localparam logic [31:0] OFFSET_MINUS3_STIMULUS_SUM = 32'h0BD8_0686;
  localparam logic [31:0] OFFSET_MINUS3_REC_PTR = 32'h0000_0001;
  localparam logic [31:0] OFFSET_MINUS3_THRESH = 32'h000A_0011;
  localparam logic [63:0] OFFSET_MINUS3_RECORD [1] = '{
    64'h865C_7452_0000_0310
  };
  localparam int OFFSET_MINUS3_END_STEP = 800;
  localparam logic [31:0] OFFSET_MINUS3_END_INDEX = 32'd1598;
  localparam logic [5:0] OFFSET_MINUS3_END_FRACTION = 6'd0;
  localparam logic [31:0] OFFSET_MINUS3_STATUS = 32'h8;

  // noise: 1 record a channel
  //   slot 0: start index 784 fraction 28, peak 464, width 426, qualified 1
  localparam logic [31:0] NOISE_TRK_INIT = 32'h0190_0000;
  localparam logic [31:0] NOISE_RELEASE = 32'd6;
  localparam logic [31:0] NOISE_TRK_CTRL = 32'h0000_4001;
  localparam int NOISE_PAIRS = 1500;
  localparam int NOISE_OFFSET = 0;
  localparam int NOISE_NOISE = 1;
  localparam int NOISE_TONE_FIRST = 400;
  localparam int NOISE_TONE_PAIRS = 100;
  localparam int NOISE_TONE_SPACING = 0;
  localparam int NOISE_TONES = 1;
  localparam logic [31:0] NOISE_STIMULUS_SUM = 32'h5CC1_0ADD;
  localparam logic [31:0] NOISE_REC_PTR = 32'h0000_0001;
  localparam logic [31:0] NOISE_THRESH = 32'h0008_000F;
  localparam logic [63:0] NOISE_RECORD [1] = '{
    64'h86A8_741C_0000_0310
  };
  localparam int NOISE_END_STEP = 819;
  localparam logic [31:0] NOISE_END_INDEX = 32'd1636;
  localparam logic [5:0] NOISE_END_FRACTION = 6'd0;
  localparam logic [31:0] NOISE_STATUS = 32'h8;

  // timeout: 26 records a channel
  //   slot 0: start index 798 fraction 48, peak 465, width 39, qualified 1
  //   slot 1: start index 1054 fraction 47, peak 467, width 39, qualified 1
  //   slot 2: start index 1310 fraction 49, peak 462, width 38, qualified 1
  //   slot 3: start index 1566 fraction 51, peak 460, width 38, qualified 1
  //   slot 4: start index 11027 fraction 0, peak 5, width 4, qualified 1
  //   slot 5: start index 11108 fraction 0, peak 5, width 2, qualified 1
  //   slot 6: start index 11219 fraction 21, peak 6, width 3, qualified 1
  //   slot 7: start index 11437 fraction 0, peak 5, width 5, qualified 1
  //   slot 8: start index 11498 fraction 0, peak 5, width 4, qualified 1
  //   slot 9: start index 11556 fraction 32, peak 7, width 9, qualified 1
  //   slot 10: start index 11629 fraction 0, peak 5, width 4, qualified 1
  //   slot 11: start index 11648 fraction 42, peak 6, width 7, qualified 1
  //   slot 12: start index 11705 fraction 21, peak 5, width 4, qualified 1
  //   slot 13: start index 11785 fraction 0, peak 5, width 4, qualified 1
  //   slot 14: start index 11877 fraction 21, peak 5, width 6, qualified 1
  //   slot 15: start index 12005 fraction 0, peak 5, width 4, qualified 1
  //   slot 16: start index 12055 fraction 0, peak 5, width 4, qualified 1
  //   slot 17: start index 12089 fraction 0, peak 5, width 4, qualified 1
  //   slot 18: start index 12119 fraction 0, peak 5, width 4, qualified 1
  //   slot 19: start index 12177 fraction 0, peak 5, width 4, qualified 1
  //   slot 20: start index 12445 fraction 21, peak 5, width 5, qualified 1
  //   slot 21: start index 12699 fraction 0, peak 5, width 4, qualified 1
  //   slot 22: start index 12713 fraction 0, peak 5, width 4, qualified 1
  //   slot 23: start index 12763 fraction 21, peak 5, width 4, qualified 1
  //   slot 24: start index 12858 fraction 42, peak 6, width 7, qualified 1
  //   slot 25: start index 12881 fraction 0, peak 5, width 4, qualified 1
  localparam logic [31:0] TIMEOUT_TRK_INIT = 32'h0190_0000;
  localparam logic [31:0] TIMEOUT_RELEASE = 32'd4;
  localparam logic [31:0] TIMEOUT_TRK_CTRL = 32'h0000_C401;
  localparam int TIMEOUT_PAIRS = 6500;
  localparam int TIMEOUT_OFFSET = 0;
  localparam int TIMEOUT_NOISE = 3;
  localparam int TIMEOUT_TONE_FIRST = 400;
  localparam int TIMEOUT_TONE_PAIRS = 16;
  localparam int TIMEOUT_TONE_SPACING = 128;
  localparam int TIMEOUT_TONES = 4;
  localparam logic [31:0] TIMEOUT_STIMULUS_SUM = 32'hAA7E_7AC7;
  localparam logic [31:0] TIMEOUT_REC_PTR = 32'h0000_001A;
  localparam logic [31:0] TIMEOUT_THRESH = 32'h0005_0005;
  localparam logic [63:0] TIMEOUT_RECORD [26] = '{
    64'h809C_7470_0000_031E, 64'h809C_74EF_0000_041E, 64'h8098_73B1_0000_051E, 64'h8098_7333_0000_061E,
    64'h8010_0140_0000_2B13, 64'h8008_0140_0000_2B64, 64'h800C_0195_0000_2BD3, 64'h8014_0140_0000_2CAD,
    64'h8010_0140_0000_2CEA, 64'h8024_01E0_0000_2D24, 64'h8010_0140_0000_2D6D, 64'h801C_01AA_0000_2D80,
    64'h8010_0155_0000_2DB9, 64'h8010_0140_0000_2E09, 64'h8018_0155_0000_2E65, 64'h8010_0140_0000_2EE5,
    64'h8010_0140_0000_2F17, 64'h8010_0140_0000_2F39, 64'h8010_0140_0000_2F57, 64'h8010_0140_0000_2F91,
    64'h8014_0155_0000_309D, 64'h8010_0140_0000_319B, 64'h8010_0140_0000_31A9, 64'h8010_0155_0000_31DB,
    64'h801C_01AA_0000_323A, 64'h8010_0140_0000_3251
  };
  localparam int TIMEOUT_END_STEP = 439;
  localparam logic [31:0] TIMEOUT_END_INDEX = 32'd876;
  localparam logic [5:0] TIMEOUT_END_FRACTION = 6'd42;
  localparam logic [31:0] TIMEOUT_STATUS = 32'h8;

  // floor_from_below: 1 record a channel
  //   slot 0: start index 1984 fraction 18, peak 462, width 407, qualified 1
  localparam logic [31:0] FLOOR_FROM_BELOW_TRK_INIT = 32'h0010_0000;
  localparam logic [31:0] FLOOR_FROM_BELOW_RELEASE = 32'd6;
  localparam logic [31:0] FLOOR_FROM_BELOW_TRK_CTRL = 32'h0000_9901;
  localparam int FLOOR_FROM_BELOW_PAIRS = 1800;
  localparam int FLOOR_FROM_BELOW_OFFSET = 3;
  localparam int FLOOR_FROM_BELOW_NOISE = 0;
  localparam int FLOOR_FROM_BELOW_TONE_FIRST = 1000;
  localparam int FLOOR_FROM_BELOW_TONE_PAIRS = 100;
  localparam int FLOOR_FROM_BELOW_TONE_SPACING = 0;
  localparam int FLOOR_FROM_BELOW_TONES = 1;
  localparam logic [31:0] FLOOR_FROM_BELOW_STIMULUS_SUM = 32'h0C4C_8022;
  localparam logic [31:0] FLOOR_FROM_BELOW_REC_PTR = 32'h0000_0001;
  localparam logic [31:0] FLOOR_FROM_BELOW_THRESH = 32'h0004_0004;
  localparam logic [63:0] FLOOR_FROM_BELOW_RECORD [1] = '{
    64'h865C_7392_0000_07C0
  };
  localparam int FLOOR_FROM_BELOW_END_STEP = 1400;
  localparam logic [31:0] FLOOR_FROM_BELOW_END_INDEX = 32'd2798;
  localparam logic [5:0] FLOOR_FROM_BELOW_END_FRACTION = 6'd0;
  localparam logic [31:0] FLOOR_FROM_BELOW_STATUS = 32'h8;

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
  task automatic check_record(input int channel, input int slot, input logic [63:0] expected,
                              input string when);
    read_expect(record_address(channel, slot), expected[31:0],
                $sformatf("channel %0d slot %0d low word %s", channel, slot, when));
    read_expect(record_address(channel, slot) + 14'd4, expected[63:32],
                $sformatf("channel %0d slot %0d high word %s", channel, slot, when));
  endtask

  // Stimulus of the case that runs, made before the power-up
  int stim_pairs = 0;
  int stim_offset = 0;
  int stim_noise = 0;
  int stim_tone_first = 0;
  int stim_tone_pairs = 0;
  int stim_tone_spacing = 0;
  int stim_tones = 0;
  logic [9:0] stimulus [2 * MAX_PAIRS];

  // Returns the stimulus sum
  function automatic logic [31:0] make_stimulus();
    logic [31:0] state;
    logic [31:0] sum;
    int value;
    int first;
    state = NOISE_SEED;
    sum = '0;
    for (int t = 0; t < 2 * stim_pairs; t++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      value = stim_offset;
      if (stim_noise != 0) value += int'(state % 32'(2 * stim_noise + 1)) - stim_noise;
      for (int i = 0; i < stim_tones; i++) begin
        first = stim_tone_first + i * stim_tone_spacing;
        if (t >= 2 * first && t < 2 * (first + stim_tone_pairs)) begin
          value += int'(AMPLITUDE * $sin(TONE_STEP * real'(t - 2 * first)));
        end
      end
      stimulus[t] = 10'(value);
      sum += 32'(t + 1) * {22'd0, stimulus[t]};
    end
    return sum;
  endfunction

  // Sample stream at full rate: pair p of the run is offered at the edge after the one that sampled
  // pair p-1, and pair_edge keeps the edge that samples it
  int unsigned stream_ptr = 0;
  int unsigned stream_limit = 0;
  int unsigned pair_edge [MAX_PAIRS];

  function automatic logic [79:0] pair_word(input int unsigned pair);
    logic [79:0] word;
    for (int c = 0; c < 4; c++) begin
      word[20 * c +: 10] = stimulus[2 * pair];
      word[20 * c + 10 +: 10] = stimulus[2 * pair + 1];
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

  // Records that the case expects in slots 0 on, the same in every channel
  logic [63:0] expected_records [$];

  // A burst must end once the input is back at its level before the burst, and write its record
  // (*Albertite-TRG specification*, sections Hysteresis and Records): no record before the first tone,
  // then REC_PTR, THRESH and every record of each channel after the tail, and the one trigger, on the
  // first burst's end step in all four channels.
  task automatic run_settle(input logic [31:0] trk_init, input logic [31:0] release_value,
                            input logic [31:0] trk_ctrl, input logic [31:0] stimulus_sum,
                            input logic [31:0] rec_ptr, input logic [31:0] thresh, input int end_step,
                            input logic [31:0] end_index, input logic [5:0] end_fraction,
                            input logic [31:0] status);
    logic [31:0] sum;
    watchdog_limit = stim_pairs + 30000;
    if (stim_pairs > MAX_PAIRS || expected_records.size() == 0 || expected_records.size() > 255) begin
      fail($sformatf("%0d pairs and %0d records do not fit the bench", stim_pairs, expected_records.size()));
      return;
    end
    sum = make_stimulus();
    if (sum !== stimulus_sum) begin
      fail($sformatf("stimulus sum 0x%08x, expected 0x%08x, which the reference model took", sum,
                     stimulus_sum));
      return;
    end
    power_up();
    commit_coefficients();
    for (int c = 0; c < 4; c++) begin
      write_expect(channel_register(c, OFFSET_TRK_INIT), trk_init, "TRK_INIT");
      write_expect(channel_register(c, OFFSET_RELEASE), release_value, "RELEASE");
      write_expect(channel_register(c, OFFSET_TRK_CTRL), trk_ctrl, "TRK_CTRL");
    end

    // Armed before the first pair
    wait_tick();
    trig_arm = 1'b1;
    wait_tick();
    trig_arm = 1'b0;
    wait_ticks(4);
    read_expect(ADDR_STATUS, 32'h2, "STATUS before the stream");

    // The offset or the noise before the first tone writes no record
    fork
      run_stream(stim_pairs);
      begin
        while (stream_ptr < stim_tone_first) wait_tick();
        for (int c = 0; c < 4; c++) read_expect(channel_register(c, OFFSET_REC_PTR), 32'h0,
                                                $sformatf("channel %0d REC_PTR at the tone's start", c));
        if (stream_ptr >= stim_tone_first + TONE_READ_PAIRS) begin
          fail($sformatf("REC_PTR reads at the tone's start ended at pair %0d, after pair %0d", stream_ptr,
                         stim_tone_first + TONE_READ_PAIRS));
        end
      end
    join
    if (pair_edge[stim_pairs - 1] != pair_edge[0] + stim_pairs - 1) fail("the stream did not run at full rate");

    // Every burst has ended and written its record
    for (int c = 0; c < 4; c++) read_expect(channel_register(c, OFFSET_REC_PTR), rec_ptr,
                                            $sformatf("channel %0d REC_PTR after the tail", c));
    for (int c = 0; c < 4; c++) read_expect(channel_register(c, OFFSET_THRESH), thresh,
                                            $sformatf("channel %0d THRESH after the tail", c));
    for (int c = 0; c < 4; c++) begin
      foreach (expected_records[slot]) check_record(c, slot, expected_records[slot], "after the tail");
    end

    // One trigger, on the first burst's end step of all four channels
    if (strobes != 1 || fractions != 1) begin
      fail($sformatf("%0d trigger strobes and %0d fraction pulses, expected one of each", strobes, fractions));
    end else begin
      if (strobe_index !== end_index || strobe_mask !== 4'hF) begin
        fail($sformatf("trigger index %0d mask %b, expected index %0d mask 1111", strobe_index, strobe_mask,
                       end_index));
      end
      if (strobe_edge + 1 != pair_edge[end_step] + STROBE_LATENCY) begin
        fail($sformatf("strobe sampled at edge %0d, expected %0d (%0d after the edge that sampled pair %0d)",
                       strobe_edge + 1, pair_edge[end_step] + STROBE_LATENCY, STROBE_LATENCY, end_step));
      end
      if (fraction_value !== end_fraction || fraction_edge <= strobe_edge
          || fraction_edge > strobe_edge + 8) begin
        fail($sformatf("fraction %0d, %0d cycles after the strobe, expected %0d within 8", fraction_value,
                       fraction_edge - strobe_edge, end_fraction));
      end
    end
    read_expect(ADDR_STATUS, status, "STATUS after the trigger");
  endtask

  // One case from its constants above
  `define SETTLE_CASE(P) \
    begin \
      stim_pairs = P``_PAIRS; \
      stim_offset = P``_OFFSET; \
      stim_noise = P``_NOISE; \
      stim_tone_first = P``_TONE_FIRST; \
      stim_tone_pairs = P``_TONE_PAIRS; \
      stim_tone_spacing = P``_TONE_SPACING; \
      stim_tones = P``_TONES; \
      foreach (P``_RECORD[i]) expected_records.push_back(P``_RECORD[i]); \
      run_settle(P``_TRK_INIT, P``_RELEASE, P``_TRK_CTRL, P``_STIMULUS_SUM, P``_REC_PTR, P``_THRESH, \
                 P``_END_STEP, P``_END_INDEX, P``_END_FRACTION, P``_STATUS); \
    end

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
    if (case_name == "offset_1") `SETTLE_CASE(OFFSET_1)
    else if (case_name == "offset_2_floor40") `SETTLE_CASE(OFFSET_2_FLOOR40)
    else if (case_name == "offset_minus3") `SETTLE_CASE(OFFSET_MINUS3)
    else if (case_name == "noise") `SETTLE_CASE(NOISE)
    else if (case_name == "timeout") `SETTLE_CASE(TIMEOUT)
    else if (case_name == "floor_from_below") `SETTLE_CASE(FLOOR_FROM_BELOW)
    else begin
      fail($sformatf("no case '%s' (+case=%s)", case_name,
                     "offset_1, offset_2_floor40, offset_minus3, noise, timeout or floor_from_below"));
    end
    finish_run();
  end

  `undef SETTLE_CASE

endmodule
