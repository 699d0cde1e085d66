// Scan shift activity of the routed netlists for the power check
`timescale 1ns/1ps

module shift_power_tb;

  localparam int CHAINS = 24;
  localparam int MAX_CYCLES = 8192;
  localparam int FILL_MARGIN = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [79:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        trig_arm = 1'b0;
  logic        trig_strobe;
  logic [31:0] trig_index;
  logic [5:0]  trig_frac;
  logic        trig_frac_valid;
  logic [3:0]  trig_mask;
  logic        s_axi_aclk;
  logic        s_axi_aresetn = 1'b1;
  logic [13:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [13:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  albertite_trg dut (.*);

  // Shift clock at 25 MHz, rising at 20 ns + 40 ns k
  always #20 clk = ~clk;

  // The window opens 10 ns before a rising edge, when nothing switches,
  // and window_end toggles as it closes, so that the activity file ends at
  // the window's end rather than at its last change
  logic window_end = 1'b0;
  event open_window;
  int window;

  initial begin
    string dump_name;
    if (!$value$plusargs("vcd=%s", dump_name))
      $fatal(1, "no +vcd=FILE");
    @(open_window);
    #10;
    $dumpfile(dump_name);
    $dumpvars(0, dut, window_end);
    $display("window: %0d cycles from %0.1f ns into %s", window, $realtime, dump_name);
    #(40.0 * window);
    window_end = 1'b1;
    $dumpflush;
  end

  int lengths [CHAINS];
  logic [CHAINS-1:0] driven [MAX_CYCLES];

  initial begin
    string file_name;
    string pattern;
    int file;
    int chain;
    int length;
    int longest;
    int fill;
    int seed;
    int mismatches [CHAINS];
    int unknown;
    int failed;

    // Chain lengths from the flow's reports, one line per scan_in bit
    if (!$value$plusargs("lengths=%s", file_name))
      $fatal(1, "no +lengths=FILE");
    if (!$value$plusargs("window=%d", window))
      window = 400;
    if (!$value$plusargs("pattern=%s", pattern))
      pattern = "random";
    if (pattern != "random" && pattern != "toggle")
      $fatal(1, "+pattern=%s: random or toggle", pattern);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    file = $fopen(file_name, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", file_name);
    foreach (lengths[index])
      lengths[index] = -1;
    while ($fscanf(file, "%d %d", chain, length) == 2)
      lengths[chain] = length;
    $fclose(file);
    longest = 0;
    foreach (lengths[index]) begin
      if (lengths[index] < 1)
        $fatal(1, "no length for chain %0d in %s", index, file_name);
      longest = (lengths[index] > longest) ? lengths[index] : longest;
    end
    fill = longest + FILL_MARGIN;
    if (fill + window + 1 > MAX_CYCLES)
      $fatal(1, "%0d fill and %0d window cycles exceed the bench", fill, window);

    // Shift data at every falling edge; cycle c ends with falling edge c + 1
    foreach (mismatches[index])
      mismatches[index] = 0;
    unknown = 0;
    for (int cycle = 0; cycle <= fill + window; cycle++) begin
      @(negedge clk);
      if (cycle == fill)
        -> open_window;
      if (cycle >= fill && cycle < fill + window) begin
        for (int index = 0; index < CHAINS; index++) begin
          if ($isunknown(scan_out[index]))
            unknown++;
          else if (scan_out[index] !== driven[cycle - lengths[index]][index]) begin
            mismatches[index]++;
            if (mismatches[index] <= 3)
              $display("chain %0d: cycle %0d gave %b, expected %b", index, cycle,
                       scan_out[index], driven[cycle - lengths[index]][index]);
          end
        end
      end
      if (pattern == "toggle")
        driven[cycle] = (cycle % 2) ? '1 : '0;
      else
        driven[cycle] = CHAINS'({$urandom, $urandom});
      scan_in = driven[cycle];
    end
    wait (window_end);

    // Every chain must have shifted known data through the window
    failed = 0;
    foreach (lengths[index]) begin
      if (mismatches[index] != 0) begin
        $display("chain %0d: %0d of %0d window bits out of place", index, mismatches[index], window);
        failed++;
      end
    end
    if (failed == 0 && unknown == 0) begin
      $display("SHIFT-POWER PASS: %0d chains shifted %0d cycles of %s data", CHAINS, window, pattern);
    end else begin
      $display("SHIFT-POWER FAIL: %0d of %0d chains out of place, %0d unknown scan_out bits", failed, CHAINS, unknown);
      $error("scan shift window failed");
    end
    $finish;
  end

endmodule
