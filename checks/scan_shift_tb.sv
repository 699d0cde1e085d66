// Scan shift through every chain of the placed or routed netlists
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

  initial begin
    string file_name;
    int file;
    int chain;
    int length;
    int longest;
    int cycles;
    int mismatches [CHAINS];
    int failed;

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

    failed = 0;
    foreach (lengths[index]) begin
      $display("chain %0d: %0d flops, %0d of %0d bits out of place", index, lengths[index],
               mismatches[index], cycles - lengths[index]);
      if (mismatches[index] != 0)
        failed++;
    end
    if (failed == 0) begin
      $display("SCAN-SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN-SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
