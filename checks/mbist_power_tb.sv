// Memory test activity of the routed netlists for the power check
`timescale 1ns/1ps

module mbist_power_tb;

  localparam logic [13:0] ADDR_MBIST_CTRL = 14'h0014;
  localparam logic [13:0] ADDR_MBIST_STATUS = 14'h0018;
  localparam logic [13:0] ADDR_MBIST_RESULT = 14'h0020;
  localparam logic [1:0] OKAY = 2'd0;
  localparam int SRAMS = 4;
  localparam int DONE_EDGE = 5127;
  localparam int AXI_TIMEOUT = 64;
  localparam int MAX_PAIRS = 16384;
  localparam int MAX_WRITES = 64;
  localparam int STEADY_PAIRS = 1200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [79:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        trig_arm = 1'b0;
  logic        trig_strobe;
  logic [31:0] trig_index;
  logic [5:0]  trig_frac;
  logic        trig_frac_valid;
  logic [3:0]  trig_mask;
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

  albertite_trg dut (.*);

  // Clock. The two half periods are whole picoseconds and add up to the
  // period exactly, so that the activity file's period is the constraints'.
  real period_ns;
  realtime high_time;
  realtime low_time;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.111;
    high_time = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // Edge count; the bench acts at falling edges, where edges is the number
  // of the rising edge just passed
  int unsigned edges = 0;
  bit axi_level = 1'b0;
  bit axi_rise = 1'b0;
  event tick;

  always @(posedge clk)
    edges <= edges + 1;

  always @(negedge clk) begin
    axi_rise = (s_axi_aclk === 1'b1) && !axi_level;
    axi_level = (s_axi_aclk === 1'b1);
    -> tick;
  end

  task automatic wait_ticks(input int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_axi_edge();
    do @(tick); while (!axi_rise);
  endtask

  int errors = 0;

  task automatic fail(input string reason);
    errors++;
    $display("MBIST-POWER FAIL %s (clk edge %0d)", reason, edges);
  endtask

  initial begin
    wait (edges >= 3 * DONE_EDGE);
    fail("watchdog");
    $finish;
  end

  // Samples. A tester holds the inputs that the memory test leaves unused
  // (+samples=held); a host may also start the test while the front end
  // streams at full rate (+samples=stream), and the channels run on.
  logic [79:0] pairs [0:MAX_PAIRS];
  logic [47:0] writes [0:MAX_WRITES];
  bit streaming = 1'b0;
  int unsigned pair_count = 0;
  int unsigned stream_ptr = 0;

  always @(tick) begin
    if (streaming && stream_ptr < pair_count) begin
      smp_valid = 1'b1;
      smp_data = pairs[stream_ptr + 1];
      stream_ptr++;
    end else begin
      smp_valid = 1'b0;
      smp_data = '0;
    end
  end

  // The trigger is armed again after each fraction
  bit arm_pending = 1'b0;
  int unsigned triggers = 0;

  always @(tick) begin
    if (trig_frac_valid === 1'b1) begin
      triggers++;
      arm_pending = 1'b1;
    end
    if (trig_arm) begin
      trig_arm = 1'b0;
    end else if (arm_pending) begin
      trig_arm = 1'b1;
      arm_pending = 1'b0;
    end
  end

  // AXI master with bready and rready held high. The valid signals change
  // just after an axi_clk edge; handshake_edge is the clk edge at which the
  // last access's handshake completed.
  int unsigned handshake_edge = 0;

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    response = 2'bxx;
    if (!axi_rise)
      wait_axi_edge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      wait_axi_edge();
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < AXI_TIMEOUT);
    if (s_axi_awready === 1'b1)
      wait_axi_edge();
    else
      fail($sformatf("write to 0x%04x not accepted", address));
    handshake_edge = edges;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      wait_axi_edge();
      waited++;
    end
    if (s_axi_bvalid === 1'b1)
      response = s_axi_bresp;
    else
      fail($sformatf("write to 0x%04x got no response", address));
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    data = 'x;
    response = 2'bxx;
    if (!axi_rise)
      wait_axi_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      wait_axi_edge();
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    if (s_axi_arready === 1'b1)
      wait_axi_edge();
    else
      fail($sformatf("read of 0x%04x not accepted", address));
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      wait_axi_edge();
      waited++;
    end
    if (s_axi_rvalid === 1'b1) begin
      data = s_axi_rdata;
      response = s_axi_rresp;
    end else begin
      fail($sformatf("read of 0x%04x got no data", address));
    end
  endtask

  task automatic read_status(output logic [31:0] data, input string what);
    logic [1:0] response;
    axi_read(ADDR_MBIST_STATUS, data, response);
    if (response !== OKAY || $isunknown(data))
      fail($sformatf("MBIST_STATUS %s: 0x%08x, response %0d", what, data, response));
  endtask

  // Activity file: opened a quarter period before a rising edge, when
  // nothing switches. window_end changes as the window closes, and the
  // flow cuts the file there, since the bench runs on to read the results.
  logic window_end = 1'b0;
  string dump_name;

  task automatic open_window(input int unsigned first_edge, input int cycles);
    while (edges + 1 < first_edge)
      @(tick);
    #(period_ns / 4.0);
    $dumpfile(dump_name);
    $dumpvars(0, dut, window_end);
    $display("window: %0d cycles from %0.3f ns, before clk edge %0d, into %s", cycles, $realtime, first_edge,
             dump_name);
    #(period_ns * cycles);
    window_end = 1'b1;
    $dumpflush;
  endtask

  initial begin
    string samples;
    string case_dir;
    int window;
    int window_start;
    int unsigned test_w;
    logic [31:0] status;
    logic [31:0] result;
    logic [1:0] response;
    int polls;

    if (!$value$plusargs("vcd=%s", dump_name))
      $fatal(1, "no +vcd=FILE");
    // The window opens in the first element that reads and writes, with the
    // pipeline full, and closes 23 edges before the test ends
    if (!$value$plusargs("window=%d", window))
      window = 4840;
    if (!$value$plusargs("window_start=%d", window_start))
      window_start = 264;
    if (!$value$plusargs("samples=%s", samples))
      samples = "held";
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases/mbist/clean";
    if (samples != "held" && samples != "stream")
      $fatal(1, "+samples=%s: held or stream", samples);
    if (window < 1 || window_start < 16)
      $fatal(1, "window of %0d cycles from W+%0d: the start's status read needs 16 edges", window, window_start);

    // Configuration writes and pairs of the memory test's traffic case,
    // whose first word counts the words after it
    if (samples == "stream") begin
      pairs[0] = '0;
      writes[0] = '0;
      $readmemh({case_dir, "/pairs.hex"}, pairs);
      $readmemh({case_dir, "/writes.hex"}, writes);
      pair_count = pairs[0];
      if (pair_count == 0 || pair_count > MAX_PAIRS || writes[0] > MAX_WRITES)
        $fatal(1, "no traffic in %s", case_dir);
    end

    // Core reset released with clk running, the AXI reset once axi_clk runs.
    // In simulation axi_clk starts only as the first core reset ends, so the
    // AXI slave's start strobe is unknown for a few edges while the core
    // already runs, and the netlist latches that into the controller. A
    // second core reset, with the AXI reset acting, clears it; on silicon
    // the divider runs from power-up.
    wait_ticks(8);
    rst_n = 1'b1;
    wait_ticks(16);
    rst_n = 1'b0;
    wait_ticks(8);
    rst_n = 1'b1;
    wait_ticks(16);
    wait_axi_edge();
    s_axi_aresetn = 1'b1;
    repeat (4)
      wait_axi_edge();

    read_status(status, "after reset");
    if (status !== '0)
      fail($sformatf("MBIST_STATUS 0x%08x after reset", status));

    // The channels are configured and run up to steady state before the
    // start, as in the traffic case's own run
    if (samples == "stream") begin
      for (int i = 1; i <= int'(writes[0]); i++) begin
        axi_write(writes[i][45:32], writes[i][31:0], response);
        if (response !== OKAY)
          fail($sformatf("configuration write to 0x%04x answered %0d", writes[i][45:32], response));
      end
      arm_pending = 1'b1;
      wait_ticks(4);
      streaming = 1'b1;
      while (stream_ptr < STEADY_PAIRS)
        @(tick);
    end

    // Start; W is the clk edge of the write's handshake
    axi_write(ADDR_MBIST_CTRL, 32'h1, response);
    test_w = handshake_edge;
    if (response !== OKAY)
      fail($sformatf("start answered %0d", response));
    read_status(status, "after the start");
    if (status[1:0] !== 2'b01)
      fail($sformatf("MBIST_STATUS 0x%08x after the start, BUSY expected", status));
    $display("memory test started, handshake W at clk edge %0d, samples %s", test_w, samples);
    if (samples == "stream" && stream_ptr + window_start + window + 8 > pair_count)
      fail($sformatf("%0d pairs cannot stream through the window", pair_count));

    open_window(test_w + window_start, window);

    // The test must still run at the window's end
    read_status(status, "after the window");
    if (status[1:0] !== 2'b01)
      fail($sformatf("MBIST_STATUS 0x%08x after the window, which must close before the test ends", status));

    // The host's procedure: poll until BUSY reads 0, then the results
    polls = 0;
    do begin
      read_status(status, "while polling");
      polls++;
    end while (status[0] !== 1'b0 && polls < 64);
    if (status[1:0] !== 2'b10)
      fail($sformatf("MBIST_STATUS 0x%08x at the test's end, DONE expected", status));
    if (status[7:4] !== 4'b0000)
      fail($sformatf("MBIST_STATUS 0x%08x names failing SRAMs", status));
    for (int sram = 0; sram < SRAMS; sram++) begin
      axi_read(ADDR_MBIST_RESULT + 14'(4 * sram), result, response);
      if (response !== OKAY || result !== '0)
        fail($sformatf("MBIST_RESULT[%0d] 0x%08x, response %0d", sram, result, response));
    end
    if (samples == "stream")
      $display("%0d pairs streamed, %0d triggers", stream_ptr, triggers);

    if (errors == 0) begin
      $display("MBIST-POWER PASS: DONE, all %0d SRAMs pass; window of %0d cycles from W+%0d, samples %s",
               SRAMS, window, window_start, samples);
    end else begin
      $display("MBIST-POWER FAIL: %0d errors", errors);
      $error("memory test run failed");
    end
    $finish;
  end

endmodule
