// Hilbert window: tile input register and pair delay line, split by phase
module trg_hilbert_window #(
  parameter int NCOEF = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      advance,
  input  logic                      scan_en,
  input  logic [19:0]               smp_in,
  output logic [2*NCOEF-1:0][9:0]   even,
  output logic [2*NCOEF:0][9:0]     odd
);

  logic step_clk;

  trg_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Entry 0 is the tile input register, entry i holds the pair of i steps
  // before. The oldest even sample is never a tap, so that line is one
  // entry shorter.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      even <= '0;
      odd  <= '0;
    end else begin
      even <= {even[2*NCOEF-2:0], smp_in[9:0]};
      odd  <= {odd[2*NCOEF-1:0], smp_in[19:10]};
    end
  end

endmodule
