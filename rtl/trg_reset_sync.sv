// Reset synchronizer, on both edges of the reset
module trg_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1_n;
  logic stage2_n;

  // No reset on these stages: assertion is synchronized too, so every
  // functional register sees the reset change on a clock edge.
  always_ff @(posedge clk) begin
    stage1_n <= reset_in_n;
    stage2_n <= stage1_n;
  end

  // Scan bypass
  assign reset_out_n = test_mode ? reset_in_n : stage2_n;

endmodule
