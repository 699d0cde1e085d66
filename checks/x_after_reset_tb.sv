// Four-state check: no output of the block is unknown once both resets have
// acted. Run with +skip_core_reset to see it fail.
`timescale 1ns/1ps

module x_after_reset_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [79:0] smp_data;
  logic        smp_valid;
  logic        trig_arm;
  logic        trig_strobe;
  logic [31:0] trig_index;
  logic [5:0]  trig_frac;
  logic        trig_frac_valid;
  logic [3:0]  trig_mask;
  logic        s_axi_aclk;
  logic        s_axi_aresetn;
  logic [13:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [13:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic        test_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  albertite_trg dut (.*);

  always #3.5555 clk = ~clk;

  // Every output but the scan chains, which the RTL ties low
  logic [52:0] watched;
  assign watched = {trig_strobe, trig_index, trig_frac, trig_frac_valid, trig_mask,
                    s_axi_aclk, s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid,
                    s_axi_arready, s_axi_rresp, s_axi_rvalid};

  int unknown_cycles = 0;
  bit checking = 1'b0;

  // Without a core reset the AXI clock's divider never starts and the
  // sequence below waits for ever, so a watchdog ends the run as a failure
  initial begin
    #20us;
    $display("X-CHECK FAIL: no end of the sequence after 20 us (s_axi_aclk %b), outputs unknown in %0d cycles",
             s_axi_aclk, unknown_cycles);
    $error("watchdog expired");
    $finish;
  end

  always @(posedge clk) begin
    if (checking && ($isunknown(watched) || $isunknown(s_axi_rdata))) begin
      unknown_cycles++;
      if (unknown_cycles <= 5)
        $display("unknown output at %0t: %b", $time, watched);
    end
  end

  initial begin
    rst_n         = $test$plusargs("skip_core_reset") ? 1'b1 : 1'b0;
    s_axi_aresetn = 1'b0;
    smp_data      = '0;
    smp_valid     = 1'b0;
    trig_arm      = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    // Core reset first: it starts the AXI clock's divider
    repeat (12) @(posedge clk);
    rst_n <= 1'b1;
    repeat (12) @(posedge clk);
    s_axi_aresetn <= 1'b1;
    repeat (12) @(posedge clk);
    checking = 1'b1;

    // Traffic: samples, an arm edge, a register write and a read
    repeat (300) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_data  = {$urandom, $urandom, $urandom};
    end
    @(negedge clk);
    smp_valid = 1'b0;
    trig_arm  = 1'b1;
    @(posedge s_axi_aclk);
    s_axi_awaddr  <= 14'h0004;
    s_axi_wdata   <= 32'h0000_0005;
    s_axi_wstrb   <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid  <= 1'b1;
    repeat (4) @(posedge s_axi_aclk);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid  <= 1'b0;
    s_axi_araddr  <= 14'h0000;
    s_axi_arvalid <= 1'b1;
    repeat (4) @(posedge s_axi_aclk);
    s_axi_arvalid <= 1'b0;
    repeat (50) @(posedge clk);

    if (unknown_cycles == 0) begin
      $display("X-CHECK PASS");
    end else begin
      $display("X-CHECK FAIL: outputs unknown in %0d cycles after reset", unknown_cycles);
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
