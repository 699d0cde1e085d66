// Power-up and reset sequences with bursts from the first clk edge, on the RTL or a netlist
`timescale 1ns / 1ps

module powerup_tb;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CTRL = 14'h0004;
  localparam logic [13:0] ADDR_COMMIT = 14'h0010;
  localparam logic [13:0] ADDR_MBIST_CTRL = 14'h0014;
  localparam logic [13:0] ADDR_MBIST_STATUS = 14'h0018;
  localparam logic [13:0] ADDR_COEF = 14'h0040;
  localparam int OFFSET_TRK_INIT = 'h0C;
  localparam int OFFSET_REC_PTR = 'h20;
  localparam int OFFSET_THRESH = 'h24;
  localparam int PERIOD_PAIRS = 64;
  localparam int BURST_PAIRS = 4;
  localparam int MEASURE_PERIODS = 6;
  localparam int AXI_TIMEOUT = 40;
  localparam int WATCHDOG_CYCLES = 20000;

  // Thresholds with tracking off and TRK_INIT at LOW_INIT: low 0x070, high 0x0A0
  localparam logic [31:0] LOW_INIT = 32'h0100_0040;
  localparam logic [31:0] THRESH_LOW_INIT = 32'h0070_00A0;
  localparam logic [31:0] TRK_CTRL_TRACK = 32'h0000_C401;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n;
  logic [79:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        trig_arm = 1'b0;
  logic        trig_strobe;
  logic [31:0] trig_index;
  logic [3:0]  trig_mask;
  logic [5:0]  trig_frac;
  logic        trig_frac_valid;
  logic        s_axi_aclk;
  logic        s_axi_aresetn;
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

  `include "powerup_probes.svh"

  // Clock
  real period_ns = 7.111;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The bench acts at the falling edge of clk, where edges is the number of the rising edge just
  // passed, so a pin set there is sampled first at edge edges+1. An axi_clk edge is named by the clk
  // edge that it follows.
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

  // Run plan. Reset windows are given by the first clk edge that samples the pin low and the first
  // that samples it high again; 0 leaves a reset out, and 1 has it low from power-up.
  string sequence_name = "unnamed";
  string view = "rtl";
  string states = "4";
  string expect_outcome = "write";
  int unsigned seed = 0;
  int unsigned core_t = 1;
  int unsigned core_r = 4;
  int unsigned axi_t = 1;
  int unsigned axi_r = 10;
  int rate = 1;
  int unsigned burst_first = 16;
  string mid = "none";
  int mid_offset = 0;
  int unsigned mid_low = 3;
  int unsigned fuzz_writes = 0;
  int unsigned fuzz_seed = 0;
  int unsigned force_seed = 0;
  int unsigned late_measure = 0;
  bit sane_track = 1'b0;
  bit trace = 1'b0;

  int unsigned mid_core_t = 0;
  int unsigned mid_core_r = 0;
  int unsigned mid_axi_t = 0;
  int unsigned mid_axi_r = 0;

  function automatic bit in_window(input int unsigned edge_number, input int unsigned first, input int unsigned last);
    return first != 0 && edge_number >= first && edge_number < last;
  endfunction

  function automatic logic rst_n_for(input int unsigned edge_number);
    return !(in_window(edge_number, core_t, core_r) || in_window(edge_number, mid_core_t, mid_core_r));
  endfunction

  function automatic logic aresetn_for(input int unsigned edge_number);
    return !(in_window(edge_number, axi_t, axi_r) || in_window(edge_number, mid_axi_t, mid_axi_r));
  endfunction

  initial begin
    void'($value$plusargs("sequence=%s", sequence_name));
    void'($value$plusargs("view=%s", view));
    void'($value$plusargs("states=%s", states));
    void'($value$plusargs("expect=%s", expect_outcome));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_t=%d", core_t));
    void'($value$plusargs("core_r=%d", core_r));
    void'($value$plusargs("axi_t=%d", axi_t));
    void'($value$plusargs("axi_r=%d", axi_r));
    void'($value$plusargs("rate=%d", rate));
    void'($value$plusargs("burst_first=%d", burst_first));
    void'($value$plusargs("mid=%s", mid));
    void'($value$plusargs("mid_offset=%d", mid_offset));
    void'($value$plusargs("mid_low=%d", mid_low));
    void'($value$plusargs("fuzz=%d", fuzz_writes));
    void'($value$plusargs("fuzz_seed=%d", fuzz_seed));
    void'($value$plusargs("force_seed=%d", force_seed));
    void'($value$plusargs("late_measure=%d", late_measure));
    trace = $test$plusargs("trace");
    sane_track = $test$plusargs("sane_track");
    rst_n = rst_n_for(1);
    s_axi_aresetn = aresetn_for(1);
  end

  always @(tick) begin
    rst_n = rst_n_for(edges + 1);
    s_axi_aresetn = aresetn_for(edges + 1);
  end

  // Samples from the first clk edge. Pair n is the nth that smp_valid presents, whatever the
  // resets do, and each period of 64 pairs has one burst of four pairs on every channel, from pair
  // burst_first of the period.
  int unsigned pairs = 0;
  logic [31:0] lfsr = 32'h1234_5678;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  function automatic logic [79:0] pair_data(input int unsigned number);
    logic [79:0] data;
    logic [9:0] amplitude;
    data = '0;
    if ((number + PERIOD_PAIRS - burst_first) % PERIOD_PAIRS < BURST_PAIRS) begin
      for (int c = 0; c < 4; c++) begin
        amplitude = 10'(360 + 24 * c);
        data[20*c +: 20] = {amplitude, amplitude};
      end
    end
    return data;
  endfunction

  task automatic present(input int unsigned edge_number);
    lfsr = next_random(lfsr);
    if (rate == 1 || edge_number % rate == 1) begin
      smp_valid = 1'b1;
      smp_data = pair_data(pairs);
      pairs++;
    end else begin
      smp_valid = 1'b0;
      smp_data = {lfsr, lfsr[15:0], lfsr};
    end
  endtask

  initial present(1);
  always @(tick) present(edges + 1);

  task automatic wait_periods(input int count);
    wait_ticks(count * PERIOD_PAIRS * rate);
  endtask

  // Verdict
  int errors = 0;
  bit finished = 1'b0;
  string outcome = "";

  task automatic note(input string text);
    $display("%s %s %s-state seed=%0d: %s", sequence_name, view, states, seed, text);
  endtask

  task automatic fail(input string reason);
    errors++;
    $display("FAIL %s %s %s-state seed=%0d: %s (clk edge %0d)", sequence_name, view, states, seed, reason, edges);
  endtask

  initial begin
    wait (edges >= WATCHDOG_CYCLES);
    fail($sformatf("watchdog after %0d clk cycles", WATCHDOG_CYCLES));
    $finish;
  end

  // An edge named against another, as R+3 or R-2
  function automatic string rel(input string name, input int unsigned value, input int unsigned base);
    int difference;
    difference = int'(value) - int'(base);
    return (difference < 0) ? $sformatf("%s%0d", name, difference) : $sformatf("%s+%0d", name, difference);
  endfunction

  // Class of a value against its reset value: reset, other or X
  function automatic string class_of(input logic [31:0] value, input logic [31:0] mask, input logic [31:0] reset);
    if ($isunknown(value & mask)) return "X";
    if ((value & mask) == (reset & mask)) return "reset";
    return "other";
  endfunction

  function automatic string join_class(input string a, input string b);
    if (a == "X" || b == "X") return "X";
    if (a == "other" || b == "other") return "other";
    return "reset";
  endfunction

  // The core's copies (tracker and qualifier) and the settings that the core reads straight from
  // the register file (deskew tap, release shift, tracking enable and initial averages)
  function automatic string copies_class(input int c);
    string result;
    result = class_of(32'(probe_kmin_q[c]), 32'(probe_kmin_q_mask[c]), 32'd4);
    result = join_class(result, class_of(32'(probe_kmax_q[c]), 32'(probe_kmax_q_mask[c]), 32'd12));
    result = join_class(result, class_of(32'(probe_frac_high_q[c]), 32'(probe_frac_high_q_mask[c]), 32'h80));
    result = join_class(result, class_of(32'(probe_frac_low_q[c]), 32'(probe_frac_low_q_mask[c]), 32'h40));
    result = join_class(result, class_of(32'(probe_timeout_q[c]), 32'(probe_timeout_q_mask[c]), 32'h1000));
    result = join_class(result, class_of(32'(probe_wmin_q[c]), 32'(probe_wmin_q_mask[c]), 32'h1));
    result = join_class(result, class_of(32'(probe_wmax_q[c]), 32'(probe_wmax_q_mask[c]), 32'hFFFF));
    result = join_class(result, class_of(32'(probe_gmin_q[c]), 32'(probe_gmin_q_mask[c]), 32'h0));
    result = join_class(result, class_of(32'(probe_gmax_q[c]), 32'(probe_gmax_q_mask[c]), 32'hFFFF));
    return result;
  endfunction

  function automatic string direct_class(input int c);
    string result;
    result = class_of(32'(probe_deskew[c]), 32'(probe_deskew_mask[c]), 32'd0);
    result = join_class(result, class_of(32'(probe_release_shift[c]), 32'(probe_release_shift_mask[c]), 32'd4));
    result = join_class(result, class_of(32'(probe_trk_en[c]), 32'(probe_trk_en_mask[c]), 32'd0));
    result = join_class(result, class_of(32'(probe_floor_init[c]), 32'(probe_floor_init_mask[c]), 32'h040));
    result = join_class(result, class_of(32'(probe_peak_init[c]), 32'(probe_peak_init_mask[c]), 32'h400));
    return result;
  endfunction

  function automatic string classes(input bit copies);
    string text;
    text = "";
    for (int c = 0; c < 4; c++) text = {text, (c == 0) ? "" : ",", copies ? copies_class(c) : direct_class(c)};
    return text;
  endfunction

  function automatic string copies_detail(input int c);
    return $sformatf("kmin %h kmax %h fh %h fl %h to %h wmin %h wmax %h gmin %h gmax %h", probe_kmin_q[c],
                     probe_kmax_q[c], probe_frac_high_q[c], probe_frac_low_q[c], probe_timeout_q[c], probe_wmin_q[c],
                     probe_wmax_q[c], probe_gmin_q[c], probe_gmax_q[c]);
  endfunction

  function automatic string direct_detail(input int c);
    return $sformatf("deskew %h release %h trk_en %h floor_init %h peak_init %h", probe_deskew[c],
                     probe_release_shift[c], probe_trk_en[c], probe_floor_init[c], probe_peak_init[c]);
  endfunction

  // Resets and loads as the probes see them, at the falling edge after each clk edge
  int unsigned release_edge = 0;
  int unsigned core_clear_edge = 0;
  int unsigned ready_edge = 0;
  int unsigned axi_low_edge = 0;
  int unsigned axi_chance_edge = 0;
  int unsigned axi_high_edge = 0;
  bit axi_low_at_start = 1'b0;
  string powerup_copies [4];
  string powerup_direct [4];
  string powerup_detail [4];
  bit tracking = 1'b1;

  initial begin
    #(period_ns / 4.0);
    axi_low_at_start = (probe_axi_stage2 === 1'b0);
    note($sformatf("start state: divider %b core stages %b%b ready %b axi stages %b%b written %b%b%b%b slave %h; channel 0 %s",
                   probe_divider, probe_core_stage1, probe_core_stage2, probe_core_ready, probe_axi_stage1,
                   probe_axi_stage2, probe_written[3], probe_written[2], probe_written[1], probe_written[0],
                   probe_slave_state, direct_detail(0)));
  end

  always @(tick) begin
    if (tracking) begin
      if (core_clear_edge == 0 && probe_core_stage2 === 1'b0) core_clear_edge = edges;
      if (release_edge == 0 && core_clear_edge != 0 && probe_core_stage2 === 1'b1) release_edge = edges;
      if (ready_edge == 0 && release_edge != 0 && probe_core_ready === 1'b1) ready_edge = edges;
      if (axi_chance_edge == 0 && (axi_t == 0 || edges < axi_t) && probe_axi_stage2 === 1'b0) axi_chance_edge = edges;
      if (axi_low_edge == 0 && axi_t != 0 && edges >= axi_t && probe_axi_stage2 === 1'b0) axi_low_edge = edges;
      if (axi_high_edge == 0 && axi_low_edge != 0 && probe_axi_stage2 === 1'b1) axi_high_edge = edges;
      if (core_r != 0 && edges >= core_r + 2 && edges <= core_r + 3) begin
        for (int c = 0; c < 4; c++) begin
          if (edges == core_r + 2) begin
            powerup_copies[c] = copies_class(c);
            powerup_direct[c] = direct_class(c);
            powerup_detail[c] = $sformatf("%s; %s", copies_detail(c), direct_detail(c));
          end else begin
            powerup_copies[c] = join_class(powerup_copies[c], copies_class(c));
            powerup_direct[c] = join_class(powerup_direct[c], direct_class(c));
          end
        end
      end
    end
  end

  // Text dump of channel 0 around the resets
  int unsigned trace_from [4];
  int unsigned trace_to [4];

  function automatic bit tracing(input int unsigned edge_number);
    for (int w = 0; w < 4; w++) begin
      if (trace_to[w] != 0 && edge_number >= trace_from[w] && edge_number <= trace_to[w]) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(tick) begin
    if (trace && tracing(edges)) begin
      $display("trace edge %0d (%0.3f ns)%s: rst_n %b aresetn %b div %b core_rst %b ready %b axi_rst %b written %b | %s | %s | rel_q %h state %h high %h low %h burst %b | floor %h peak %h thr %h/%h | bist %b%b%b pend %b held %b drop %b ptr %h",
               edges, $realtime, axi_rise ? " axi" : "", rst_n, s_axi_aresetn, probe_divider, probe_core_stage2,
               probe_core_ready, probe_axi_stage2, probe_written[0], direct_detail(0), copies_detail(0),
               probe_release_q[0], probe_state[0], probe_high[0], probe_low[0], probe_burst[0], probe_floor_q[0],
               probe_peak_q[0], probe_thr_high[0], probe_thr_low[0], probe_mbist_start, probe_mbist_start_q, probe_mbist_busy, probe_pending_q[0], probe_start_frac_held_q[0],
               probe_dropped_q[0], probe_record_pointer[0]);
    end
  end

  // Unknown values from the core reset's clear on: the first and last edge at which each probe held
  // X in some channel (four-state runs)
  localparam int WATCHED = 40;
  string watch_name [WATCHED];
  int unsigned first_x [WATCHED];
  int unsigned last_x [WATCHED];
  bit x_now [WATCHED];

  function automatic void watch(input int index, input string name, input bit unknown);
    watch_name[index] = name;
    x_now[index] = unknown;
    if (unknown) begin
      if (first_x[index] == 0) first_x[index] = edges;
      last_x[index] = edges;
    end
  endfunction

  function automatic bit any_x(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                               input logic [31:0] d);
    return $isunknown(a) || $isunknown(b) || $isunknown(c) || $isunknown(d);
  endfunction

  `define WATCH(index, name) \
    watch(index, `"name`", any_x(32'(probe_``name[0]), 32'(probe_``name[1]), 32'(probe_``name[2]), 32'(probe_``name[3])))

  always @(tick) begin
    if (core_clear_edge != 0 && edges > core_clear_edge) begin
      watch(0, "divider", $isunknown(probe_divider));
      watch(1, "axi_stage2", $isunknown(probe_axi_stage2));
      `WATCH(2, written);
      `WATCH(3, deskew);
      `WATCH(4, release_shift);
      `WATCH(5, trk_en);
      `WATCH(6, floor_init);
      `WATCH(7, kmin_q);
      `WATCH(8, frac_low_q);
      `WATCH(9, wmin_q);
      `WATCH(10, tap_q);
      `WATCH(11, release_q);
      `WATCH(12, state);
      `WATCH(13, high);
      `WATCH(14, env_y);
      `WATCH(15, burst);
      `WATCH(16, ev_start);
      `WATCH(17, ev_end);
      `WATCH(18, floor_q);
      `WATCH(19, peak_q);
      `WATCH(20, count_q);
      `WATCH(21, interval_q);
      `WATCH(22, thr_high);
      `WATCH(23, width);
      `WATCH(24, gap_count_q);
      `WATCH(25, burst_gap_q);
      `WATCH(26, pending_q);
      `WATCH(27, start_frac_held_q);
      `WATCH(28, dropped_q);
      `WATCH(29, record_pointer);
      `WATCH(30, low);
      `WATCH(31, thr_low);
      watch(32, "mbist_start", $isunknown(probe_mbist_start));
      watch(33, "mbist_start_q", $isunknown(probe_mbist_start_q));
      watch(34, "mbist_busy", $isunknown(probe_mbist_busy));
      watch(35, "commit_start", $isunknown(probe_commit_start));
      watch(36, "coef_load", $isunknown(probe_coef_load));
      watch(37, "slave_state", $isunknown(probe_slave_state));
      `WATCH(38, end_step);
      `WATCH(39, write_q);
    end
  end

  task automatic report_unknowns();
    int order [WATCHED];
    int count;
    count = 0;
    for (int i = 0; i < WATCHED; i++) if (first_x[i] != 0) order[count++] = i;
    for (int i = 0; i < count; i++) begin
      for (int j = i + 1; j < count; j++) begin
        if (first_x[order[j]] < first_x[order[i]]) begin
          int keep;
          keep = order[i];
          order[i] = order[j];
          order[j] = keep;
        end
      end
    end
    for (int i = 0; i < count; i++) begin
      note($sformatf("unknown %-18s from edge %s to %s", watch_name[order[i]], rel("R", first_x[order[i]], core_r),
                     x_now[order[i]] ? "the end" : rel("R", last_x[order[i]], core_r)));
    end
    if (count == 0) note("no probe unknown after the core reset's clear");
  endtask

  // AXI ports as the next clk edge samples them, taken late in each cycle
  logic snap_arvalid = 1'b0;
  logic snap_arready = 1'b0;
  logic snap_rvalid = 1'b0;
  logic snap_awvalid = 1'b0;
  logic snap_wvalid = 1'b0;
  logic snap_awready = 1'b0;
  logic snap_bvalid = 1'b0;
  logic [31:0] snap_rdata = '0;
  logic [1:0] snap_rresp = '0;
  logic [1:0] snap_bresp = '0;

  always @(negedge clk) begin
    #(period_ns / 4.0);
    snap_arvalid = s_axi_arvalid;
    snap_arready = s_axi_arready;
    snap_rvalid = s_axi_rvalid;
    snap_awvalid = s_axi_awvalid;
    snap_wvalid = s_axi_wvalid;
    snap_awready = s_axi_awready;
    snap_bvalid = s_axi_bvalid;
    snap_rdata = s_axi_rdata;
    snap_rresp = s_axi_rresp;
    snap_bresp = s_axi_bresp;
  end

  int unsigned ar_handshakes = 0;
  int unsigned aw_handshakes = 0;
  int unsigned r_answers = 0;
  int unsigned b_answers = 0;
  logic [31:0] last_r_data = '0;
  logic [1:0] last_r_resp = '0;
  logic [1:0] last_b_resp = '0;
  int unsigned axi_steps = 0;

  always @(tick) begin
    if (axi_rise) begin
      if (snap_rvalid === 1'b1) begin
        r_answers++;
        last_r_data = snap_rdata;
        last_r_resp = snap_rresp;
      end
      if (snap_bvalid === 1'b1) begin
        b_answers++;
        last_b_resp = snap_bresp;
      end
      if (snap_arvalid && snap_arready === 1'b1) ar_handshakes++;
      if (snap_awvalid && snap_wvalid && snap_awready === 1'b1) aw_handshakes++;
      axi_steps++;
    end
  end

  logic [31:0] xfer_data;
  logic [1:0] xfer_resp;
  bit xfer_done;
  bit axi_silent = 1'b0;

  // The next axi_clk edge, or four clk cycles without one where the clock does not run (four-state
  // runs with no core reset)
  task automatic next_axi_edge();
    int unsigned steps;
    int unsigned limit;
    steps = axi_steps;
    limit = edges + 4;
    wait (axi_steps != steps || edges >= limit);
    if (axi_steps == steps) axi_silent = 1'b1;
  endtask

  task automatic axi_read(input logic [13:0] address);
    int unsigned handshakes;
    int unsigned answers;
    int waited;
    handshakes = ar_handshakes;
    answers = r_answers;
    xfer_done = 1'b0;
    xfer_data = 'x;
    xfer_resp = 'x;
    next_axi_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (ar_handshakes == handshakes && waited++ <= AXI_TIMEOUT && !axi_silent) next_axi_edge();
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (r_answers == answers && waited++ <= AXI_TIMEOUT && !axi_silent) next_axi_edge();
    if (r_answers == answers) begin
      if (expect_outcome != "any") fail($sformatf("read of 0x%04x not answered", address));
      axi_silent = 1'b1;
      return;
    end
    xfer_done = 1'b1;
    xfer_data = last_r_data;
    xfer_resp = last_r_resp;
  endtask

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data);
    int unsigned handshakes;
    int unsigned answers;
    int waited;
    handshakes = aw_handshakes;
    answers = b_answers;
    xfer_done = 1'b0;
    xfer_resp = 'x;
    next_axi_edge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (aw_handshakes == handshakes && waited++ <= AXI_TIMEOUT && !axi_silent) next_axi_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    while (b_answers == answers && waited++ <= AXI_TIMEOUT && !axi_silent) next_axi_edge();
    if (b_answers == answers) begin
      if (expect_outcome != "any") fail($sformatf("write to 0x%04x not answered", address));
      axi_silent = 1'b1;
      return;
    end
    xfer_done = 1'b1;
    xfer_resp = last_b_resp;
  endtask

  function automatic logic [13:0] channel_register(input int channel, input int offset);
    return 14'(32'h100 + 32'h40 * channel + offset);
  endfunction

  // Settings with tracking off and the low initial averages, every register written
  function automatic logic [31:0] sane_setting(input int offset);
    case (offset)
      'h00: return 32'h0000_0000;
      'h04: return 32'h0000_0004;
      'h08: return 32'h0000_C400;
      'h0C: return LOW_INIT;
      'h10: return 32'h0000_4080;
      'h14: return 32'h0000_1000;
      'h18: return 32'hFFFF_0001;
      default: return 32'hFFFF_0000;
    endcase
  endfunction

  task automatic write_sane(input bit coefficients);
    axi_write(ADDR_CTRL, 32'hF);
    if (coefficients) begin
      for (int j = 0; j < 8; j++) axi_write(ADDR_COEF + 14'(4 * j), 32'h0);
      axi_write(ADDR_COMMIT, 32'h1);
      if (xfer_resp !== OKAY) fail($sformatf("COMMIT answered %b", xfer_resp));
    end
    for (int c = 0; c < 4; c++) begin
      for (int offset = 0; offset < 'h20; offset += 4) begin
        axi_write(channel_register(c, offset), sane_setting(offset));
        if (xfer_resp !== OKAY) fail($sformatf("settings write answered %b", xfer_resp));
      end

      // Tracking on only after tracking off has loaded the initial averages
      if (sane_track) axi_write(channel_register(c, 'h08), TRK_CTRL_TRACK);
    end
  endtask

  // Record pointers over AXI, with the probes beside them
  logic [8:0] pointer_read [4];

  task automatic read_pointers(output logic [8:0] value [4]);
    for (int c = 0; c < 4; c++) begin
      axi_read(channel_register(c, OFFSET_REC_PTR));
      value[c] = (xfer_done && xfer_resp === OKAY) ? xfer_data[8:0] : 'x;
    end
  endtask

  function automatic string pointers_text(input logic [8:0] value [4]);
    return $sformatf("%h %h %h %h", value[0][7:0], value[1][7:0], value[2][7:0], value[3][7:0]);
  endfunction

  // Records written over MEASURE_PERIODS periods, each with one burst a channel
  int measures = 0;
  int stopped_runs = 0;

  task automatic measure(input string what);
    logic [8:0] earlier [4];
    logic [8:0] later [4];
    int delta [4];
    string text;
    string stopped;
    stopped = "";
    for (int c = 0; c < 4; c++) begin
      axi_read(channel_register(c, OFFSET_THRESH));
      if (!sane_track && xfer_data !== THRESH_LOW_INIT) begin
        note($sformatf("%s: THRESH of channel %0d reads 0x%08x, expected 0x%08x", what, c, xfer_data, THRESH_LOW_INIT));
      end
    end
    read_pointers(earlier);
    wait_periods(MEASURE_PERIODS);
    read_pointers(later);
    text = "";
    for (int c = 0; c < 4; c++) begin
      if ($isunknown(earlier[c]) || $isunknown(later[c])) begin
        delta[c] = -1;
        text = {text, " X"};
      end else begin
        delta[c] = int'(8'(later[c][7:0] - earlier[c][7:0]));
        text = {text, $sformatf(" +%0d", delta[c])};
      end
      if (delta[c] < MEASURE_PERIODS - 1) stopped = {stopped, $sformatf(" ch%0d", c)};
      else if (delta[c] > MEASURE_PERIODS + 1) fail($sformatf("%s: channel %0d wrote %0d records in %0d bursts", what, c, delta[c], MEASURE_PERIODS));
    end
    measures++;
    if (stopped != "") stopped_runs++;
    note($sformatf("%s: REC_PTR %s -> %s, records%s in %0d bursts: %s (memory test %s, burst flags %b%b%b%b)", what,
                   pointers_text(earlier), pointers_text(later), text, MEASURE_PERIODS,
                   stopped == "" ? "every channel writes" : {"STOPPED", stopped}, (probe_mbist_busy === 1'b1) ? "running" : (probe_mbist_busy === 1'b0) ? "idle" : "unknown",
                   probe_burst[3], probe_burst[2], probe_burst[1], probe_burst[0]));
    outcome = {outcome, (outcome == "") ? "" : "; ", what, stopped == "" ? " writing" : {" STOPPED", stopped}};
    for (int c = 0; c < 4; c++) begin
      if (probe_record_pointer_mask[c] == 8'hFF && probe_record_pointer[c] !== later[c][7:0]
          && probe_record_pointer[c] !== 8'(later[c][7:0] + 1) && !$isunknown(later[c])) begin
        note($sformatf("%s: probe of channel %0d's pointer %h against REC_PTR %h", what, c, probe_record_pointer[c], later[c][7:0]));
      end
    end
  endtask

  // Random legal writes in mid-traffic: channel settings, CTRL, shadow coefficients, COMMIT and now
  // and then a memory test start
  int unsigned tests_started = 0;

  task automatic fuzz_settings();
    logic [31:0] choice;
    logic [31:0] data;
    void'($urandom(fuzz_seed));
    for (int n = 0; n < int'(fuzz_writes); n++) begin
      choice = $urandom;
      data = $urandom;
      case (choice % 16)
        0, 1: axi_write(ADDR_CTRL, data);
        2, 3: axi_write(ADDR_COEF + 14'(4 * ((choice >> 8) % 8)), data);
        4, 5: axi_write(ADDR_COMMIT, 32'h1);
        6: begin
          axi_write(ADDR_MBIST_CTRL, data | 32'h1);
          tests_started++;
        end
        default: axi_write(channel_register((choice >> 8) % 4, 4 * ((choice >> 12) % 8)), data);
      endcase
      wait_ticks($urandom % 80);
    end
  endtask

  // A host waits for a memory test to end before it counts records
  task automatic wait_memory_test();
    for (int polls = 0; polls < 400; polls++) begin
      axi_read(ADDR_MBIST_STATUS);
      if (axi_silent || xfer_data[0] === 1'b0) return;
      if (xfer_data[0] !== 1'b1) begin
        note("MBIST_STATUS BUSY reads unknown");
        return;
      end
      wait_ticks(32);
    end
    if (expect_outcome != "any") fail("memory test still busy");
    else note($sformatf("memory test still busy (%b) after 400 polls", xfer_data[0]));
  endtask

  // Register file settings forced to random values at R+1 to R+3 (RTL only)
  task automatic force_settings();
`ifndef POWERUP_NETLIST
    logic [3:0][4:0] deskew_value;
    logic [3:0][3:0] release_value;
    logic [3:0] trk_value;
    logic [3:0][3:0] kmin_value;
    logic [3:0][3:0] kmax_value;
    logic [3:0][11:0] floor_value;
    logic [3:0][11:0] peak_value;
    logic [3:0][7:0] high_value;
    logic [3:0][7:0] low_value;
    logic [3:0][15:0] timeout_value;
    logic [3:0][15:0] wmin_value;
    logic [3:0][15:0] wmax_value;
    logic [3:0][15:0] gmin_value;
    logic [3:0][15:0] gmax_value;
    void'($urandom(force_seed));
    deskew_value = {$urandom, $urandom};
    release_value = $urandom;
    trk_value = $urandom;
    kmin_value = $urandom;
    kmax_value = $urandom;
    floor_value = {$urandom, $urandom};
    peak_value = {$urandom, $urandom};
    high_value = $urandom;
    low_value = $urandom;
    timeout_value = {$urandom, $urandom};
    wmin_value = {$urandom, $urandom};
    wmax_value = {$urandom, $urandom};
    gmin_value = {$urandom, $urandom};
    gmax_value = {$urandom, $urandom};
    wait_edge(core_r);
    force dut.u_register_file.deskew = deskew_value;
    force dut.u_register_file.release_shift = release_value;
    force dut.u_register_file.trk_en = trk_value;
    force dut.u_register_file.kmin = kmin_value;
    force dut.u_register_file.kmax = kmax_value;
    force dut.u_register_file.floor_init = floor_value;
    force dut.u_register_file.peak_init = peak_value;
    force dut.u_register_file.frac_high = high_value;
    force dut.u_register_file.frac_low = low_value;
    force dut.u_register_file.timeout = timeout_value;
    force dut.u_register_file.wmin = wmin_value;
    force dut.u_register_file.wmax = wmax_value;
    force dut.u_register_file.gmin = gmin_value;
    force dut.u_register_file.gmax = gmax_value;
    wait_edge(core_r + 3);
    release dut.u_register_file.deskew;
    release dut.u_register_file.release_shift;
    release dut.u_register_file.trk_en;
    release dut.u_register_file.kmin;
    release dut.u_register_file.kmax;
    release dut.u_register_file.floor_init;
    release dut.u_register_file.peak_init;
    release dut.u_register_file.frac_high;
    release dut.u_register_file.frac_low;
    release dut.u_register_file.timeout;
    release dut.u_register_file.wmin;
    release dut.u_register_file.wmax;
    release dut.u_register_file.gmin;
    release dut.u_register_file.gmax;
    note($sformatf("settings forced at R+1 to R+3, channel 0: deskew %h release %h trk_en %b kmin %h kmax %h floor_init %h peak_init %h frac %h/%h timeout %h width %h-%h gap %h-%h",
                   deskew_value[0], release_value[0], trk_value[0], kmin_value[0], kmax_value[0], floor_value[0],
                   peak_value[0], high_value[0], low_value[0], timeout_value[0], wmin_value[0], wmax_value[0],
                   gmin_value[0], gmax_value[0]));
`else
    fail("+force_seed runs on the RTL only");
`endif
  endtask

  // Mid-traffic reset alone: its first low edge at a few edges from now plus the offset, which
  // sweeps the phase of axi_clk
  task automatic mid_reset();
    int unsigned first;
    first = edges + 8 + mid_offset;
    if (mid == "core") begin
      mid_core_t = first;
      mid_core_r = first + mid_low;
      trace_from[2] = first - 2;
      trace_to[2] = first + mid_low + 8;
      wait_edge(mid_core_r + 24);
      note($sformatf("core reset alone sampled low at edges %0d to %0d, R=%0d", mid_core_t, mid_core_r - 1, mid_core_r));
      measure("after the core reset alone");
    end else if (mid == "axi") begin
      mid_axi_t = first;
      mid_axi_r = first + mid_low;
      trace_from[2] = first - 2;
      trace_to[2] = first + mid_low + 8;
      wait_edge(mid_axi_r + 24);
      note($sformatf("AXI reset alone sampled low at edges %0d to %0d", mid_axi_t, mid_axi_r - 1));
      write_sane(1'b0);
      wait_periods(2);
      measure("after the AXI reset alone and settings written again");
    end
  endtask

  // The host's part after both resets: settings, records, then the run's extras
  task automatic host_sequence();
    logic [8:0] early [4];
    axi_read(ADDR_ID);
    if (axi_silent) return;
    if (xfer_data[31:16] !== 16'h5447) begin
      if (expect_outcome != "any") fail($sformatf("ID reads 0x%08x", xfer_data));
      else note($sformatf("ID reads 0x%08x, a response that the slave's start state left", xfer_data));
    end
    note($sformatf("probes: %s, %0d bits not in the view; copies now %s, direct %s", PROBE_VIEW, PROBE_MISSING,
                   classes(1'b1), classes(1'b0)));
    read_pointers(early);
    note($sformatf("REC_PTR before the host's settings: %s", pointers_text(early)));

    write_sane(1'b0);
    if (axi_silent) return;
    wait_periods(2);
    measure("after power-up");

    if (fuzz_writes != 0) begin
      fuzz_settings();
      note($sformatf("%0d random settings writes with %0d memory test starts, seed %0d; copies %s, direct %s",
                     fuzz_writes, tests_started, fuzz_seed, classes(1'b1), classes(1'b0)));
      write_sane(1'b1);
      wait_memory_test();
      wait_periods(2);
      measure("after random settings and sane ones again");
    end
    if (mid != "none") mid_reset();
    if (late_measure != 0) begin
      wait_ticks(late_measure);
      measure($sformatf("%0d cycles later", late_measure));
    end
  endtask

  initial begin
    int unsigned start;
    @(tick);
    for (int w = 0; w < 4; w++) begin
      trace_from[w] = 0;
      trace_to[w] = 0;
    end
    if (core_r != 0) begin
      trace_from[0] = (core_r > 4) ? core_r - 4 : 1;
      trace_to[0] = core_r + 14;
    end
    if (force_seed != 0) fork force_settings(); join_none

    // Both domains out of reset, the host reads and programs
    start = ((core_r > axi_r) ? core_r : axi_r) + 24;
    if (axi_t != 0 && axi_r > core_r + 200) start = axi_r + 24;
    wait_edge(start);
    tracking = 1'b0;
    if (axi_low_edge != 0) begin
      trace_from[1] = (axi_low_edge > 2) ? axi_low_edge - 2 : 1;
      trace_to[1] = axi_low_edge + 4;
    end
    note($sformatf("plan: %s, %s, valid %s from edge 1",
                   (core_t == 0) ? "rst_n high" : $sformatf("rst_n low at edges %0d to %0d (R=%0d)", core_t, core_r - 1, core_r),
                   (axi_t == 0) ? "s_axi_aresetn high" : $sformatf("s_axi_aresetn low at edges %0d to %0d", axi_t, axi_r - 1),
                   rate == 1 ? "every cycle" : $sformatf("one cycle in %0d", rate)));
    note($sformatf("core reset clears after edge %0d, released after %0d, core_ready from %0d (copies load at %s); axi_rst_n low from the pin %s, high again after %0d; %s",
                   core_clear_edge, release_edge, ready_edge, rel("R", ready_edge, core_r),
                   (axi_low_edge == 0) ? "never" : $sformatf("after edge %0d (%s, %s)", axi_low_edge,
                                                             rel("R", axi_low_edge, core_r), rel("load", axi_low_edge, ready_edge)),
                   axi_high_edge, axi_low_at_start ? "low at the start by the synchronizer's start value"
                   : (axi_chance_edge != 0) ? $sformatf("low by the synchronizer's start value after edge %0d", axi_chance_edge)
                   : "no low from the synchronizer's start value"));
    if (core_r != 0 && ready_edge != core_r + 2) fail($sformatf("core_ready rose after edge %0d, not R+2", ready_edge));
    if (core_r != 0) begin
      note($sformatf("settings at R+2 and R+3: copies %s %s %s %s, direct %s %s %s %s",
                     powerup_copies[0], powerup_copies[1], powerup_copies[2], powerup_copies[3],
                     powerup_direct[0], powerup_direct[1], powerup_direct[2], powerup_direct[3]));
      note($sformatf("channel 0 at R+2: %s", powerup_detail[0]));
    end
    host_sequence();
    if (axi_silent) begin
      outcome = (outcome == "") ? "AXI silent" : {outcome, "; AXI silent"};
      if (expect_outcome != "any") fail("the AXI slave stopped answering");
    end
    report_unknowns();
    note($sformatf("burst flags at the end %b%b%b%b, copies %s", probe_burst[3], probe_burst[2], probe_burst[1],
                   probe_burst[0], classes(1'b1)));
    if (expect_outcome != "any" && (stopped_runs != 0) != (expect_outcome == "stop")) begin
      fail($sformatf("outcome '%s', expected every measure to %s", outcome, expect_outcome == "stop" ? "see a channel stop" : "see every channel write"));
    end
    $display("RESULT %s %s %s-state seed=%0d R=%0d axi_low=%s chance=%s copies@R+2=%s,%s,%s,%s direct@R+2=%s,%s,%s,%s: %s", sequence_name, view, states, seed,
             core_r, (axi_low_edge == 0) ? "never" : rel("R", axi_low_edge, core_r),
             axi_low_at_start ? "start" : (axi_chance_edge == 0) ? "none" : rel("R", axi_chance_edge, core_r),
             powerup_copies[0], powerup_copies[1], powerup_copies[2], powerup_copies[3],
             powerup_direct[0], powerup_direct[1], powerup_direct[2], powerup_direct[3], outcome);
    $display("%0d clk cycles", edges);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d mismatches", errors);
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
