// AXI clock: clk divided by two, replaced by clk in test mode
module trg_clock_div (
  input  logic clk,
  input  logic restart,
  input  logic test_mode,
  output logic axi_clk
);

  logic divider_q;
  logic divided_clk;

  // No reset: axi_clk must run while the core is in reset. The restart
  // pulse at the end of the core reset fixes the phase.
  always_ff @(posedge clk) begin
    divider_q <= ~divider_q & ~restart;
  end

  // The divided clock is defined on this buffer's output
  sg13g2_buf_2 u_divided_buffer (
    .A (divider_q),
    .X (divided_clk)
  );

  sg13g2_mux2_2 u_test_mux (
    .A0 (divided_clk),
    .A1 (clk),
    .S  (test_mode),
    .X  (axi_clk)
  );

endmodule
