// Reset synchronizer, on both edges of the reset. The second stage drives
// one scan bypass multiplexer for each group of units that it clears, so
// that each group's clear pins and reset terms hang on a net of their own.
module trg_reset_sync #(
  parameter int LEAVES = 1
) (
  input  logic              clk,
  input  logic              reset_in_n,
  input  logic              test_mode,
  output logic [LEAVES-1:0] reset_out_n
);

  logic stage1_n;
  logic stage2_n;

  // No reset on these stages: assertion is synchronized too, so every
  // functional register sees the reset change on a clock edge.
  always_ff @(posedge clk) begin
    stage1_n <= reset_in_n;
    stage2_n <= stage1_n;
  end

  // Scan bypass, one for each group, as kit cells so that synthesis keeps
  // each group's net apart
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    sg13g2_mux2_2 u_bypass (
      .A0 (stage2_n),
      .A1 (reset_in_n),
      .S  (test_mode),
      .X  (reset_out_n[leaf])
    );
  end

endmodule
