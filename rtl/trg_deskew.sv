// Deskew line of one channel with its tap multiplexer
module trg_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  input  logic [4:0]  deskew,
  input  logic [19:0] pair_in,
  output logic [19:0] pair_out
);

  logic             gated_clk;
  logic [4:0]       tap_q;
  logic [15:0][19:0] line_q;
  logic [15:0][19:0] taps;

  // The gate also opens in reset. A reset that is already low when a
  // simulation starts has no falling edge, so only clock edges clear these.
  trg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Tap select, clamped to 16
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_q <= '0;
    end else begin
      tap_q <= (deskew > 5'd16) ? 5'd16 : deskew;
    end
  end

  // Delay line
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q <= '0;
    end else begin
      line_q <= {line_q[14:0], pair_in};
    end
  end

  // Tap 0 is the spine register itself, and the select never exceeds 16
  assign taps     = {line_q[14:0], pair_in};
  assign pair_out = tap_q[4] ? line_q[15] : taps[tap_q[3:0]];

endmodule
