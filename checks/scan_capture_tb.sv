// Scan capture of the netlists with scan against the functional netlists
`timescale 1ns/1ps

module scan_capture_tb;

  `include "chains.svh"

  // Inputs that the tester holds through the capture, shared by both copies
  logic        rst_n = 1'b1;
  logic        s_axi_aresetn = 1'b1;
  logic        test_mode = 1'b1;
  logic [79:0] smp_data;
  logic        smp_valid;
  logic        trig_arm;
  logic [13:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_bready;
  logic [13:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_rready;

  // Netlist with scan
  logic        clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic        trig_strobe, trig_frac_valid, s_axi_aclk;
  logic [31:0] trig_index;
  logic [5:0]  trig_frac;
  logic [3:0]  trig_mask;
  logic        s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  logic [1:0]  s_axi_bresp, s_axi_rresp;
  logic [31:0] s_axi_rdata;

  albertite_trg dut (.*);

  // Functional reference: one clock edge, scan held off
  logic        reference_clk = 1'b0;
  logic [23:0] reference_scan_out;
  logic        reference_trig_strobe, reference_trig_frac_valid, reference_s_axi_aclk;
  logic [31:0] reference_trig_index;
  logic [5:0]  reference_trig_frac;
  logic [3:0]  reference_trig_mask;
  logic        reference_awready, reference_wready, reference_bvalid, reference_arready, reference_rvalid;
  logic [1:0]  reference_bresp, reference_rresp;
  logic [31:0] reference_rdata;

  ref_albertite_trg reference (
    .clk (reference_clk), .rst_n, .smp_data, .smp_valid, .trig_arm,
    .trig_strobe (reference_trig_strobe), .trig_index (reference_trig_index), .trig_mask (reference_trig_mask),
    .trig_frac (reference_trig_frac), .trig_frac_valid (reference_trig_frac_valid),
    .s_axi_aclk (reference_s_axi_aclk), .s_axi_aresetn, .s_axi_awaddr, .s_axi_awvalid,
    .s_axi_awready (reference_awready), .s_axi_wdata, .s_axi_wstrb, .s_axi_wvalid,
    .s_axi_wready (reference_wready), .s_axi_bresp (reference_bresp), .s_axi_bvalid (reference_bvalid),
    .s_axi_bready, .s_axi_araddr, .s_axi_arvalid, .s_axi_arready (reference_arready),
    .s_axi_rdata (reference_rdata), .s_axi_rresp (reference_rresp), .s_axi_rvalid (reference_rvalid),
    .s_axi_rready, .scan_en (1'b0), .test_mode, .scan_in (24'h0), .scan_out (reference_scan_out)
  );

  bit        state    [CHAINS][LONGEST];
  bit        parity   [CHAINS][LONGEST];
  logic      loaded   [CHAINS][LONGEST];
  logic      expected [CHAINS][LONGEST];
  string     names    [CHAINS][LONGEST];
  bit        kept     [KEPT > 0 ? KEPT : 1];
  bit [63:0] words    [4];

  `include "chain_tasks.svh"

  // Shift clock at 25 MHz; the capture edge comes at the same rate
  task automatic pulse();
    #20 clk = 1'b1;
    #20 clk = 1'b0;
  endtask

  initial begin
    int seed;
    int flip_chain;
    int flip_position;
    string flip;
    int load_errors;
    int unknown;
    int changed;
    int mismatches;
    int compared;
    logic got;

    flip_chain = -1;
    flip_position = -1;
    load_errors = 0;
    unknown = 0;
    changed = 0;
    mismatches = 0;
    compared = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if ($value$plusargs("flip=%s", flip)) begin
      if ($sscanf(flip, "%d:%d", flip_chain, flip_position) != 2 || flip_chain < 0 || flip_chain >= CHAINS
          || flip_position < 0 || flip_position >= LENGTH[flip_chain])
        $fatal(1, "bad +flip=%s, give CHAIN:POSITION", flip);
    end
    name_flops();
    set_parities();

    // Random state for every chained flop, random held inputs
    foreach (state[chain, position]) state[chain][position] = $urandom_range(1);
    foreach (kept[index]) kept[index] = $urandom_range(1);
    foreach (words[index]) words[index] = {$urandom, $urandom};
    smp_data      = {$urandom, $urandom, $urandom};
    smp_valid     = $urandom_range(1);
    trig_arm      = $urandom_range(1);
    s_axi_awaddr  = $urandom;
    s_axi_awvalid = $urandom_range(1);
    s_axi_wdata   = $urandom;
    s_axi_wstrb   = $urandom;
    s_axi_wvalid  = $urandom_range(1);
    s_axi_bready  = $urandom_range(1);
    s_axi_araddr  = $urandom;
    s_axi_arvalid = $urandom_range(1);
    s_axi_rready  = $urandom_range(1);
    $display("capture: seed %0d, %0d chains, %0d chained flops, held inputs smp_valid %b trig_arm %b awvalid %b wvalid %b arvalid %b",
             seed, CHAINS, FLOPS, smp_valid, trig_arm, s_axi_awvalid, s_axi_wvalid, s_axi_arvalid);

    // Load: the bit driven before edge e ends in position LONGEST - 1 - e
    for (int edge_index = 0; edge_index < LONGEST; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = LONGEST - 1 - edge_index;
        scan_in[chain] = position < LENGTH[chain] ? state[chain][position] ^ parity[chain][position]
                                                  : 1'($urandom_range(1));
      end
      pulse();
    end
    read_dut();
    foreach (loaded[chain, position]) begin
      if (position < LENGTH[chain] && loaded[chain][position] !== state[chain][position]) begin
        load_errors++;
        if (load_errors <= 5)
          $display("load: chain %0d position %0d %s holds %b, shifted in %b", chain, position,
                   names[chain][position], loaded[chain][position], state[chain][position]);
      end
    end

    // Capture: scan_en low in the low phase, so that every clock gate latches
    // its own enable, then one edge in both copies. The SRAMs' read registers
    // and the flops off the chains get the same values in both.
    #5 scan_en = 1'b0;
    deposit_srams();
    deposit_kept();
    deposit_reference();
    #15;
    fork
      clk = 1'b1;
      reference_clk = 1'b1;
    join
    #20 clk = 1'b0;
    #5 read_reference();
    if (flip_chain >= 0) begin
      expected[flip_chain][flip_position] = ~expected[flip_chain][flip_position];
      $display("bad input: expected bit of chain %0d position %0d (%s) flipped", flip_chain, flip_position,
               names[flip_chain][flip_position]);
    end
    foreach (expected[chain, position]) begin
      if (position < LENGTH[chain]) begin
        if ($isunknown(expected[chain][position])) unknown++;
        if (expected[chain][position] !== state[chain][position]) changed++;
      end
    end
    scan_en = 1'b1;

    // Unload: before edge j the chain's output shows position LENGTH - 1 - j
    for (int edge_index = 0; edge_index < LONGEST; edge_index++) begin
      #14;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = LENGTH[chain] - 1 - edge_index;
        if (position >= 0) begin
          got = scan_out[chain] ^ parity[chain][position] ^ OUTPUT_PARITY[chain];
          compared++;
          if (got !== expected[chain][position]) begin
            mismatches++;
            if (mismatches <= 10)
              $display("mismatch chain %0d position %0d %s: unloaded %b, reference %b", chain, position,
                       names[chain][position], got, expected[chain][position]);
          end
        end
        scan_in[chain] = 1'($urandom_range(1));
      end
      #6;
      pulse();
    end

    $display("capture: %0d flops loaded wrong, %0d changed at the capture edge, %0d unknown in the reference",
             load_errors, changed, unknown);
    if (compared != FLOPS)
      $display("capture: %0d bits unloaded, %0d flops on the chains", compared, FLOPS);
    if (load_errors == 0 && unknown == 0 && changed != 0 && mismatches == 0 && compared == FLOPS) begin
      $display("CAPTURE PASS: %0d flops compared with the functional netlist, %0d changed at the capture edge",
               compared, changed);
    end else begin
      $display("CAPTURE FAIL: %0d of %0d flops differ from the functional netlist, %0d loaded wrong, %0d unknown",
               mismatches, compared, load_errors, unknown);
      $error("scan capture failed");
    end
    $finish;
  end

endmodule
