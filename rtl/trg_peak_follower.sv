// Peak follower: attack to the larger envelope, release by a shift of m.
// The state has 12 integer and 9 fraction bits and closes its loop in one
// cycle. Each step it compares the envelope with the released state and
// keeps the larger, and its integer part is the follower output y.
module trg_peak_follower (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,
  input  logic [3:0]  release_shift,
  input  logic [11:0] envelope [2],
  output logic [11:0] level
);

  logic step_clk;

  trg_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Release shift at the pin
  logic [3:0] release_q;
  logic [3:0] shift;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= release_shift;
    end
  end

  always_comb begin
    if (release_q < 4'd2) begin
      shift = 4'd2;
    end else if (release_q > 4'd9) begin
      shift = 4'd9;
    end else begin
      shift = release_q;
    end
  end

  // Follower state
  logic [20:0] state;
  logic [20:0] released;
  logic [11:0] peak;
  logic [20:0] attack;

  assign released = state - (state >> shift);
  assign peak     = envelope[0] > envelope[1] ? envelope[0] : envelope[1];
  assign attack   = {peak, 9'd0};

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      state <= attack > released ? attack : released;
    end
  end

  assign level = state[20:9];

endmodule
