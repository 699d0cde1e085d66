// Scan shift through every chain of the placed or routed netlists, with every SRAM's A_MEN held low
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int EXTRA = 128;
  localparam int MAX_CYCLES = 4096;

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

  // Shift clock at 25 MHz
  always #20 clk = ~clk;

  int lengths [CHAINS];
  logic [CHAINS-1:0] driven [MAX_CYCLES];

  // A_MEN of every SRAM at each edge of its clock during the flush, from the
  // checker bound into each SRAM model, which finds the SRAMs under any
  // instance name the netlist gives them
  localparam int SRAMS = 4;

  bit flushing = 1'b0;
  int shift_edges = 0;
  int sram_checkers = 0;
  int sram_rising [SRAMS];
  int sram_edges [SRAMS];
  int sram_enabled [SRAMS];
  int sram_unknown [SRAMS];

  always @(posedge clk) if (flushing) shift_edges++;

  task automatic register_sram(input int sram, input string path);
    if (sram < 0 || sram >= SRAMS) begin
      $display("ERROR enable checker bound into %s, which is no record SRAM", path);
      return;
    end
    sram_checkers++;
    sram_rising[sram] = 0;
    sram_edges[sram] = 0;
    sram_enabled[sram] = 0;
    sram_unknown[sram] = 0;
  endtask

  task automatic sram_edge(input int sram, input bit rising, input logic enable);
    if (!flushing || sram < 0 || sram >= SRAMS) return;
    if (scan_en !== 1'b1) $fatal(1, "scan_en left 1 during the flush");
    sram_edges[sram]++;
    if (rising) sram_rising[sram]++;
    if ((enable === 1'b1 && sram_enabled[sram] < 3) || (enable !== 1'b0 && enable !== 1'b1 && sram_unknown[sram] < 3))
      $display("sram %0d: A_MEN %b at a %s edge of A_CLK, shift edge %0d", sram, enable,
               rising ? "rising" : "falling", shift_edges);
    if (enable === 1'b1)
      sram_enabled[sram]++;
    else if (enable !== 1'b0)
      sram_unknown[sram]++;
  endtask

  initial begin
    string file_name;
    int file;
    int chain;
    int length;
    int longest;
    int cycles;
    int mismatches [CHAINS];
    int failed;
    int sram_failed;

    // Chain lengths from the flow's reports, one line per scan_in bit
    if (!$value$plusargs("lengths=%s", file_name))
      $fatal(1, "no +lengths=FILE");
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
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES)
      $fatal(1, "chains of %0d flops exceed the bench", longest);

    // Before edge j the chain's output holds the bit driven before edge j - length
    foreach (mismatches[index])
      mismatches[index] = 0;
    flushing = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CHAINS; index++) begin
        if (cycle >= lengths[index] && scan_out[index] !== driven[cycle - lengths[index]][index]) begin
          mismatches[index]++;
          if (mismatches[index] <= 3)
            $display("chain %0d: cycle %0d gave %b, expected %b", index, cycle,
                     scan_out[index], driven[cycle - lengths[index]][index]);
        end
      end
      driven[cycle] = CHAINS'({$urandom, $urandom});
      scan_in = driven[cycle];
    end
    flushing = 1'b0;

    failed = 0;
    foreach (lengths[index]) begin
      $display("chain %0d: %0d flops, %0d of %0d bits out of place", index, lengths[index],
               mismatches[index], cycles - lengths[index]);
      if (mismatches[index] != 0)
        failed++;
    end

    // Every SRAM must have seen each shift edge, so that no checker stood idle
    sram_failed = 0;
    for (int sram = 0; sram < SRAMS; sram++) begin
      $display("sram %0d: A_MEN 1 at %0d and unknown at %0d of %0d edges, %0d of %0d shift edges seen", sram,
               sram_enabled[sram], sram_unknown[sram], sram_edges[sram], sram_rising[sram], shift_edges);
      if (sram_enabled[sram] != 0 || sram_unknown[sram] != 0 || sram_rising[sram] != shift_edges)
        sram_failed++;
    end
    if (sram_checkers != SRAMS)
      $display("sram checkers: %0d bound, expected %0d", sram_checkers, SRAMS);

    if (failed == 0 && sram_failed == 0 && sram_checkers == SRAMS) begin
      $display("SCAN-SHIFT PASS: %0d chains, A_MEN 0 on %0d SRAMs at every edge of %0d shift cycles", CHAINS, SRAMS,
               shift_edges);
    end else begin
      if (failed != 0)
        $display("SCAN-SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      if (sram_failed != 0 || sram_checkers != SRAMS)
        $display("SCAN-SHIFT FAIL: A_MEN not 0 at every edge on %0d of %0d SRAMs, %0d checkers bound", sram_failed,
                 SRAMS, sram_checkers);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule

// A_MEN of one SRAM at each edge of A_CLK, reported to the bench
module scan_sram_enable_check (
  input logic A_CLK,
  input logic A_MEN
);

  int sram = -1;

  // The SRAM's number follows the last u_record_ram in the instance path
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 12 < path.len(); i++) begin
      if (path.substr(i, i + 11) == "u_record_ram" && path[i + 12] >= "0" && path[i + 12] <= "9")
        sram = path[i + 12] - "0";
    end
    scan_shift_tb.register_sram(sram, path);
  end

  always @(posedge A_CLK) scan_shift_tb.sram_edge(sram, 1'b1, A_MEN);
  always @(negedge A_CLK) scan_shift_tb.sram_edge(sram, 1'b0, A_MEN);

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist scan_sram_enable_check u_enable_check (.A_CLK(A_CLK), .A_MEN(A_MEN));
