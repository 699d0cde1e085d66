// The test-only SRAM model against a renamed copy of the kit's model, on random stimulus
`timescale 1ns/1ps

module sram_model_tb;

  localparam int CYCLES = 20000;
  localparam int SHOWN = 8;

  logic        a_clk = 1'b0;
  logic        a_men = 1'b0;
  logic        a_wen = 1'b0;
  logic        a_ren = 1'b0;
  logic [7:0]  a_addr = '0;
  logic [63:0] a_din = '0;
  logic [63:0] a_bm = '0;
  logic        bist_clk = 1'b0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  wire  [63:0] kit_dout;
  wire  [63:0] test_dout;

  kit_RM_IHPSG13_1P_256x64_c2_bm_bist u_kit (
    .A_CLK (a_clk), .A_MEN (a_men), .A_WEN (a_wen), .A_REN (a_ren), .A_ADDR (a_addr),
    .A_DIN (a_din), .A_DLY (1'b1), .A_DOUT (kit_dout), .A_BM (a_bm),
    .A_BIST_CLK (bist_clk), .A_BIST_EN (bist_en), .A_BIST_MEN (bist_men), .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_addr), .A_BIST_DIN (bist_din), .A_BIST_BM (bist_bm)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_test (
    .A_CLK (a_clk), .A_MEN (a_men), .A_WEN (a_wen), .A_REN (a_ren), .A_ADDR (a_addr),
    .A_DIN (a_din), .A_DLY (1'b1), .A_DOUT (test_dout), .A_BM (a_bm),
    .A_BIST_CLK (bist_clk), .A_BIST_EN (bist_en), .A_BIST_MEN (bist_men), .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_addr), .A_BIST_DIN (bist_din), .A_BIST_BM (bist_bm)
  );

  // Clocks on whole nanoseconds, inputs change on half ones, outputs compared on quarters
  always #5 a_clk = ~a_clk;

  initial begin
    #1;
    forever #7 bist_clk = ~bist_clk;
  end

  // What the muxed port saw at its clock edges
  int writes = 0;
  int write_through = 0;
  int masked_writes = 0;
  int reads = 0;
  int held = 0;
  int bist_accesses = 0;
  int port_edges = 0;

  wire port_clock = bist_en ? bist_clk : a_clk;

  always @(posedge port_clock) begin
    logic men, wen, ren;
    logic [63:0] bm;
    men = bist_en ? bist_men : a_men;
    wen = bist_en ? bist_wen : a_wen;
    ren = bist_en ? bist_ren : a_ren;
    bm = bist_en ? bist_bm : a_bm;
    port_edges++;
    if (men && wen) begin
      writes++;
      if (ren) write_through++;
      if (bm != '0 && bm != '1) masked_writes++;
    end else if (men && ren) begin
      reads++;
    end else begin
      held++;
    end
    if (bist_en && men && (wen || ren)) bist_accesses++;
  end

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] random_mask();
    case ($urandom_range(0, 5))
      0, 1: return '1;
      2: return '0;
      3: return 64'h1 << $urandom_range(0, 63);
      default: return random_word();
    endcase
  endfunction

  // A few addresses in turn, so that reads meet recent writes
  function automatic logic [7:0] random_address();
    return $urandom_range(0, 3) == 0 ? 8'($urandom) : 8'($urandom_range(0, 7) * 37);
  endfunction

  int mismatches = 0;
  int unknown_steps = 0;
  bit compare = 1'b0;

  int samples = 0;
  int known_samples = 0;

  always @(a_clk or bist_clk) begin
    #0.25;
    if (compare) begin
      samples++;
      if (!$isunknown(kit_dout)) known_samples++;
    end
    if (compare && kit_dout !== test_dout) begin
      mismatches++;
      if (mismatches <= SHOWN) begin
        $display("differ at %0.2f ns: kit 0x%016x, test model 0x%016x", $realtime, kit_dout, test_dout);
      end
    end
  end

  initial begin
    int seed;
    int checked;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Every word written through both ports, then read, so that both arrays and output
    // registers start equal whatever the simulator's start state
    #0.5;
    a_men = 1'b1;
    a_wen = 1'b1;
    a_bm = '1;
    for (int address = 0; address < 256; address++) begin
      a_addr = 8'(address);
      a_din = random_word();
      #10;
    end
    a_wen = 1'b0;
    a_ren = 1'b1;
    #10;
    compare = 1'b1;

    checked = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int step = 0; step < 10; step++) begin
        if ($urandom_range(0, 9) == 0) a_men = $urandom_range(0, 4) != 0;
        if ($urandom_range(0, 9) == 0) a_wen = $urandom_range(0, 1);
        if ($urandom_range(0, 9) == 0) a_ren = $urandom_range(0, 1);
        if ($urandom_range(0, 7) == 0) a_addr = random_address();
        if ($urandom_range(0, 7) == 0) a_din = random_word();
        if ($urandom_range(0, 15) == 0) a_bm = random_mask();
        if ($urandom_range(0, 9) == 0) bist_men = $urandom_range(0, 3) != 0;
        if ($urandom_range(0, 9) == 0) bist_wen = $urandom_range(0, 1);
        if ($urandom_range(0, 9) == 0) bist_ren = $urandom_range(0, 1);
        if ($urandom_range(0, 7) == 0) bist_addr = random_address();
        if ($urandom_range(0, 7) == 0) bist_din = random_word();
        if ($urandom_range(0, 15) == 0) bist_bm = random_mask();
        if ($urandom_range(0, 199) == 0) bist_en = ~bist_en;
        // An unknown input now and then, which two-state simulators turn into a value
        if ($urandom_range(0, 63) == 0) begin
          unknown_steps++;
          case ($urandom_range(0, 5))
            0: a_men = 1'bx;
            1: a_wen = 1'bx;
            2: a_ren = 1'bx;
            3: a_addr = 'x;
            4: a_din = 'x;
            default: bist_en = 1'bx;
          endcase
          #1;
          a_men = 1'b1;
          a_wen = $urandom_range(0, 1);
          a_ren = $urandom_range(0, 1);
          a_addr = random_address();
          a_din = random_word();
          bist_en = $urandom_range(0, 3) == 0;
        end
        #1;
        checked++;
      end
    end

    $display("compared %0d ns: %0d clock edges at the port, %0d writes (%0d write-through, %0d masked), %0d reads, %0d holds, %0d through the BIST port, %0d steps with an unknown input; %0d of %0d samples known",
             checked, port_edges, writes, write_through, masked_writes, reads, held, bist_accesses, unknown_steps,
             known_samples, samples);
    if (mismatches != 0) begin
      $display("SRAM-MODEL FAIL: A_DOUT differs at %0d samples", mismatches);
      $error("models differ");
    end else if (write_through == 0 || masked_writes == 0 || reads == 0 || held == 0 || bist_accesses == 0
                 || known_samples < samples / 2) begin
      $display("SRAM-MODEL FAIL: the stimulus left a kind of access out");
      $error("stimulus incomplete");
    end else begin
      $display("SRAM-MODEL PASS");
    end
    $finish;
  end

endmodule
