// Functional use after scan shift, against the same stimulus after a normal
// power-up, on the netlists with scan
`timescale 1ns/1ps

module shift_exit_tb;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_ARM = 8'h03;
  localparam int SHIFT_CYCLES = 640;
  localparam int AXI_TIMEOUT = 200;

  // Functional inputs, shared by both copies
  logic        clk = 1'b0;
  logic [79:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        trig_arm = 1'b0;
  logic [13:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b1;
  logic [13:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b1;

  // Resets and test inputs of each copy
  logic        normal_rst_n = 1'b0, normal_aresetn = 1'b0;
  logic        tested_rst_n = 1'b0, tested_aresetn = 1'b0;
  logic        tested_test_mode = 1'b0, tested_scan_en = 1'b0;
  logic [23:0] tested_scan_in = '0;

  // Outputs: trigger, AXI and the clock, then the chains' ends
  localparam int WATCHED = 1 + 32 + 4 + 6 + 1 + 1 + 1 + 1 + 2 + 1 + 1 + 32 + 2 + 1;
  logic [WATCHED-1:0] normal_out, tested_out;
  logic [23:0] normal_scan_out, tested_scan_out;

  albertite_trg normal (
    .clk, .rst_n (normal_rst_n), .smp_data, .smp_valid, .trig_arm,
    .trig_strobe (normal_out[0]), .trig_index (normal_out[32:1]), .trig_mask (normal_out[36:33]),
    .trig_frac (normal_out[42:37]), .trig_frac_valid (normal_out[43]), .s_axi_aclk (normal_out[44]),
    .s_axi_aresetn (normal_aresetn), .s_axi_awaddr, .s_axi_awvalid, .s_axi_awready (normal_out[45]),
    .s_axi_wdata, .s_axi_wstrb, .s_axi_wvalid, .s_axi_wready (normal_out[46]),
    .s_axi_bresp (normal_out[48:47]), .s_axi_bvalid (normal_out[49]), .s_axi_bready,
    .s_axi_araddr, .s_axi_arvalid, .s_axi_arready (normal_out[50]), .s_axi_rdata (normal_out[82:51]),
    .s_axi_rresp (normal_out[84:83]), .s_axi_rvalid (normal_out[85]), .s_axi_rready,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (24'h0), .scan_out (normal_scan_out)
  );

  albertite_trg tested (
    .clk, .rst_n (tested_rst_n), .smp_data, .smp_valid, .trig_arm,
    .trig_strobe (tested_out[0]), .trig_index (tested_out[32:1]), .trig_mask (tested_out[36:33]),
    .trig_frac (tested_out[42:37]), .trig_frac_valid (tested_out[43]), .s_axi_aclk (tested_out[44]),
    .s_axi_aresetn (tested_aresetn), .s_axi_awaddr, .s_axi_awvalid, .s_axi_awready (tested_out[45]),
    .s_axi_wdata, .s_axi_wstrb, .s_axi_wvalid, .s_axi_wready (tested_out[46]),
    .s_axi_bresp (tested_out[48:47]), .s_axi_bvalid (tested_out[49]), .s_axi_bready,
    .s_axi_araddr, .s_axi_arvalid, .s_axi_arready (tested_out[50]), .s_axi_rdata (tested_out[82:51]),
    .s_axi_rresp (tested_out[84:83]), .s_axi_rvalid (tested_out[85]), .s_axi_rready,
    .scan_en (tested_scan_en), .test_mode (tested_test_mode), .scan_in (tested_scan_in),
    .scan_out (tested_scan_out)
  );

  // Shift at 25 MHz, functional use at 140.625 MHz
  realtime half_period = 20.0;
  always #(half_period) clk = ~clk;

  wire normal_aclk = normal_out[44];
  wire normal_awready = normal_out[45];
  wire normal_bvalid = normal_out[49];
  wire normal_arready = normal_out[50];
  wire normal_rvalid = normal_out[85];

  // Comparison at every falling clk edge once the stimulus runs
  bit comparing = 1'b0;
  int unsigned compared_cycles = 0;
  int unsigned differing_cycles = 0;
  int unsigned trigger_cycles = 0;
  int unsigned scan_out_cycles = 0;
  int unsigned normal_unknown = 0;
  int unsigned triggers = 0;
  string phase = "reset";
  string phases [$];
  int unsigned phase_cycles [string];
  int unsigned phase_differing [string];

  function automatic string output_name(input int bit_index);
    if (bit_index == 0) return "trig_strobe";
    if (bit_index <= 32) return $sformatf("trig_index[%0d]", bit_index - 1);
    if (bit_index <= 36) return $sformatf("trig_mask[%0d]", bit_index - 33);
    if (bit_index <= 42) return $sformatf("trig_frac[%0d]", bit_index - 37);
    if (bit_index == 43) return "trig_frac_valid";
    if (bit_index == 44) return "s_axi_aclk";
    if (bit_index == 45) return "s_axi_awready";
    if (bit_index == 46) return "s_axi_wready";
    if (bit_index <= 48) return $sformatf("s_axi_bresp[%0d]", bit_index - 47);
    if (bit_index == 49) return "s_axi_bvalid";
    if (bit_index == 50) return "s_axi_arready";
    if (bit_index <= 82) return $sformatf("s_axi_rdata[%0d]", bit_index - 51);
    if (bit_index <= 84) return $sformatf("s_axi_rresp[%0d]", bit_index - 83);
    return "s_axi_rvalid";
  endfunction

  always @(negedge clk) begin
    if (comparing) begin
      compared_cycles++;
      if (!phase_cycles.exists(phase)) begin
        phases.push_back(phase);
        phase_cycles[phase] = 0;
        phase_differing[phase] = 0;
      end
      phase_cycles[phase]++;
      if ($isunknown(normal_out)) normal_unknown++;
      if (normal_out !== tested_out) begin
        differing_cycles++;
        phase_differing[phase]++;
        if (differing_cycles <= 5) begin
          for (int index = 0; index < WATCHED; index++) begin
            if (normal_out[index] !== tested_out[index]) begin
              $display("output %s at %0t (%s): normal power-up %b, after shift %b", output_name(index), $time,
                       phase, normal_out[index], tested_out[index]);
              break;
            end
          end
        end
      end
      if (normal_out[43:0] !== tested_out[43:0]) trigger_cycles++;
      if (normal_scan_out !== tested_scan_out) scan_out_cycles++;
      if (normal_out[0] === 1'b1) triggers++;
    end
  end

  // Re-arm after every trigger of the normal copy
  bit arm_request = 1'b0;
  always @(negedge clk) begin
    if (trig_arm) trig_arm <= 1'b0;
    else if (arm_request || (comparing && normal_out[0] === 1'b1)) begin
      trig_arm <= 1'b1;
      arm_request <= 1'b0;
    end
  end

  // Falling clk edge ahead of a rising s_axi_aclk of the normal copy, where
  // what the host sees meets the next AXI edge
  task automatic before_axi_edge();
    do @(negedge clk); while (normal_aclk !== 1'b0);
  endtask

  int unsigned reads = 0;
  int unsigned differing_reads = 0;
  bit timed_out = 1'b0;

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int waited = 0;
    before_axi_edge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do begin
      before_axi_edge();
      waited++;
    end while (normal_awready !== 1'b1 && waited < AXI_TIMEOUT);
    before_axi_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (normal_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      before_axi_edge();
      waited++;
    end
    if (waited >= AXI_TIMEOUT) begin
      $display("no write response from 0x%04x", address);
      timed_out = 1'b1;
    end
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data);
    int waited = 0;
    before_axi_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      before_axi_edge();
      waited++;
    end while (normal_arready !== 1'b1 && waited < AXI_TIMEOUT);
    before_axi_edge();
    s_axi_arvalid = 1'b0;
    while (normal_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      before_axi_edge();
      waited++;
    end
    if (waited >= AXI_TIMEOUT) begin
      $display("no read data from 0x%04x", address);
      timed_out = 1'b1;
    end
    data = normal_out[82:51];
    reads++;
    if (tested_out[82:51] !== data || tested_out[84:83] !== normal_out[84:83]) begin
      differing_reads++;
      if (differing_reads <= 12)
        $display("read 0x%04x (%s): normal power-up 0x%08x %b, after shift 0x%08x %b", address, phase,
                 data, normal_out[84:83], tested_out[82:51], tested_out[84:83]);
    end
  endtask

  // Every mapped register but the record windows
  localparam logic [13:0] GLOBAL_REGISTERS [11] = '{'h0000, 'h0004, 'h0008, 'h0040, 'h0044, 'h0048, 'h004c,
                                                  'h0050, 'h0054, 'h0058, 'h005c};
  task automatic read_registers();
    logic [31:0] data;
    foreach (GLOBAL_REGISTERS[index]) axi_read(GLOBAL_REGISTERS[index], data);
    for (int channel = 0; channel < 4; channel++)
      for (int offset = 0; offset <= 'h24; offset += 4) axi_read(14'('h100 + 'h40 * channel + offset), data);
  endtask

  // Records written since the reset, up to four a channel
  int unsigned records = 0;
  task automatic read_records();
    logic [31:0] pointer;
    logic [31:0] data;
    for (int channel = 0; channel < 4; channel++) begin
      axi_read(14'('h120 + 'h40 * channel), pointer);
      for (int slot = 0; slot < 4 && (pointer[8] || slot < int'(pointer[7:0])); slot++) begin
        axi_read(14'('h2000 + 'h800 * channel + 8 * slot), data);
        axi_read(14'('h2000 + 'h800 * channel + 8 * slot + 4), data);
        records++;
      end
    end
  endtask

  logic [79:0] pairs [0:16383];
  bit          high [24][SHIFT_CYCLES];
  logic [95:0] operations [0:255];

  task automatic stream(input int first, input int count);
    arm_request = 1'b1;
    for (int index = first; index < first + count; index++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_data = pairs[index];
    end
    @(negedge clk);
    smp_valid = 1'b0;
    repeat (40) @(negedge clk);
  endtask

  // The traffic case's configuration writes, up to its first arm
  int unsigned configured = 0;
  task automatic configure();
    for (int index = 0; index < 256 && operations[index][95:88] !== OP_ARM; index++) begin
      if (operations[index][95:88] === OP_WRITE) begin
        axi_write(operations[index][45:32], operations[index][31:0], operations[index][51:48]);
        configured++;
      end
    end
  endtask

  // The divider register of axi_clk has no reset, so that axi_clk runs
  // while the core is in reset. From X it would first toggle when the core
  // reset ends, after the memory test's start register has taken the AXI
  // domain's unknown strobe. Silicon powers up with some value: 0 here, in
  // both copies.
  initial begin
    normal.\u_clock_div/divider_q$_SDFF_PP0_ .IQ = 1'b0;
    tested.\u_clock_div/divider_q$_SDFF_PP0_ .IQ = 1'b0;
  end

  initial begin
    string exit_name;
    string expect_name;
    bit core_reset;
    bit axi_reset;
    int seed;
    string high_name;
    string flop_name;
    int file;
    int chain;
    int position;
    int length;
    int held;

    if (!$value$plusargs("exit=%s", exit_name)) exit_name = "both";
    if (!$value$plusargs("expect=%s", expect_name)) expect_name = "equal";
    if (exit_name == "both") {core_reset, axi_reset} = 2'b11;
    else if (exit_name == "core") {core_reset, axi_reset} = 2'b10;
    else if (exit_name == "axi") {core_reset, axi_reset} = 2'b01;
    else if (exit_name == "none") {core_reset, axi_reset} = 2'b00;
    else $fatal(1, "+exit=%s: give both, core, axi or none", exit_name);
    if (expect_name != "equal" && expect_name != "differ") $fatal(1, "+expect=%s: give equal or differ", expect_name);
    $readmemh("tests/cases/traffic/pairs.hex", pairs);
    $readmemh("tests/cases/traffic/ops.hex", operations);
    held = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Power-up of the tested copy, as the interface's reset order gives
    repeat (4) @(posedge clk);
    @(negedge clk) tested_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    @(negedge clk) tested_aresetn = 1'b1;
    repeat (8) @(negedge clk);

    // Flops that the shift loads high: the reset synchronizers' stages, whose
    // scan data would otherwise pulse a reset when test_mode falls
    foreach (high[chain, position]) high[chain][position] = 1'b0;
    if ($value$plusargs("high=%s", high_name)) begin
      file = $fopen(high_name, "r");
      if (file == 0) $fatal(1, "cannot read %s", high_name);
      while ($fscanf(file, "%d %d %d %s", chain, position, length, flop_name) == 4) begin
        if (chain < 0 || chain > 23 || position < 0 || position >= length || length > SHIFT_CYCLES)
          $fatal(1, "%s: chain %0d position %0d of %0d is not in the bench's chains", high_name, chain, position, length);
        high[chain][SHIFT_CYCLES - 1 - position] = 1'b1;
        held++;
      end
      $fclose(file);
      if (held == 0) $fatal(1, "%s names no flop", high_name);
    end

    // Shift mode with both resets high, random data into every chain. The
    // bit driven before edge e ends in position SHIFT_CYCLES - 1 - e.
    tested_test_mode = 1'b1;
    tested_scan_en = 1'b1;
    for (int edge_index = 0; edge_index < SHIFT_CYCLES; edge_index++) begin
      @(negedge clk);
      tested_scan_in = {$urandom, $urandom};
      for (int chain = 0; chain < 24; chain++)
        if (high[chain][edge_index]) tested_scan_in[chain] = 1'b1;
    end

    // Exit: both modes low with the resets that this run applies, at the
    // functional clock, then the reset order of a power-up
    @(negedge clk);
    tested_scan_en = 1'b0;
    tested_test_mode = 1'b0;
    if (core_reset) tested_rst_n = 1'b0;
    if (axi_reset) tested_aresetn = 1'b0;
    half_period = 3.5555;
    $display("shift-exit: seed %0d, %0d shift cycles, %0d synchronizer stages loaded high, exit with %s", seed, SHIFT_CYCLES, held,
             exit_name == "both" ? "both resets, as the integration notes prescribe"
             : exit_name == "core" ? "the core reset alone" : exit_name == "axi" ? "the AXI reset alone" : "no reset");
    repeat (2) @(posedge clk);
    @(negedge clk);
    normal_rst_n = 1'b1;
    tested_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    @(negedge clk);
    normal_aresetn = 1'b1;
    tested_aresetn = 1'b1;
    repeat (8) @(negedge clk);

    // The same stimulus to both copies: reset values, samples with the reset
    // settings, the traffic case's settings and more samples, then records
    comparing = 1'b1;
    phase = "reset values";
    read_registers();
    phase = "samples, reset settings";
    stream(0, 400);
    read_registers();
    phase = "configuration";
    configure();
    phase = "samples, traffic settings";
    stream(400, 3000);
    phase = "records";
    read_records();
    read_registers();
    repeat (20) @(negedge clk);
    comparing = 1'b0;

    $display("shift-exit: %0d cycles compared, outputs differ in %0d, the trigger outputs in %0d, scan_out in %0d; %0d register and record reads, %0d differ",
             compared_cycles, differing_cycles, trigger_cycles, scan_out_cycles, reads, differing_reads);
    foreach (phases[index])
      $display("shift-exit: phase %s, outputs differ in %0d of %0d cycles", phases[index],
               phase_differing[phases[index]], phase_cycles[phases[index]]);
    $display("shift-exit: the normal copy gave %0d triggers and %0d records, took %0d settings writes, unknown outputs in %0d cycles",
             triggers, records, configured, normal_unknown);
    if (timed_out || triggers == 0 || records == 0 || configured == 0 || normal_unknown != 0) begin
      $display("SHIFT-EXIT FAIL: the stimulus did not run as planned on the normal copy");
      $error("shift exit stimulus");
    end else if (expect_name == "equal") begin
      if (differing_cycles == 0 && differing_reads == 0)
        $display("SHIFT-EXIT PASS: exit with %s, every output equal to a normal power-up in %0d cycles",
                 exit_name, compared_cycles);
      else begin
        $display("SHIFT-EXIT FAIL: exit with %s, outputs differ from a normal power-up in %0d of %0d cycles, %0d of %0d reads",
                 exit_name, differing_cycles, compared_cycles, differing_reads, reads);
        $error("shift exit differs");
      end
    end else begin
      if (differing_cycles != 0 && differing_reads != 0)
        $display("SHIFT-EXIT PASS: exit with %s, outputs differ from a normal power-up in %0d of %0d cycles, %0d of %0d reads, as expected",
                 exit_name, differing_cycles, compared_cycles, differing_reads, reads);
      else begin
        $display("SHIFT-EXIT FAIL: exit with %s, no difference from a normal power-up, where scan data was expected to remain",
                 exit_name);
        $error("shift exit shows no difference");
      end
    end
    $finish;
  end

endmodule
