// Step counter for sample indices. After n advances the tile output register
// holds step n-K-9, so the count starts at -(K+10) and gives p-1 for the step
// p at the qualifier. The second register gives the same for the combine.
module trg_sample_counter #(
  parameter int NCOEF = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  output logic [30:0] index_base,
  output logic [30:0] trigger_base
);

  localparam logic [30:0] FirstBase = 31'(-(NCOEF + 10));

  logic gated_clk;

  // The gate also opens in reset. A reset that is already low when a
  // simulation starts has no falling edge, so only clock edges clear these.
  trg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_base   <= FirstBase;
      trigger_base <= FirstBase - 31'd1;
    end else begin
      index_base   <= index_base + 31'd1;
      trigger_base <= index_base;
    end
  end

endmodule
