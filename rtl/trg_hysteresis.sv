// Burst hysteresis and the tile output register.
// An idle channel starts a burst when y rises above the high threshold and
// a channel in a burst ends it when y falls below the low one, or when y is 0,
// which ends a burst whose low threshold is 0. The differences of the step
// before give the crossing's quotient operands a and b, with b at least 1, and
// bit 6 of the quotient (a >= b) is decided here.
module trg_hysteresis (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,
  input  logic [11:0] thr_high,
  input  logic [11:0] thr_low,
  input  logic [11:0] level,
  output logic [11:0] env_y,
  output logic        burst,
  output logic        ev_start,
  output logic        ev_end,
  output logic        ev_half,
  output logic [11:0] crossing_a,
  output logic [11:0] crossing_b
);

  logic step_clk;

  trg_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Threshold register at the pins
  logic [11:0] high;
  logic [11:0] low;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      high <= '0;
      low  <= '0;
    end else begin
      high <= thr_high;
      low  <= thr_low;
    end
  end

  // Differences to this step's thresholds and those of the step before
  logic signed [12:0] over_high;
  logic signed [12:0] over_low;
  logic signed [12:0] last_over_high;
  logic signed [12:0] last_over_low;

  assign over_high = signed'({1'b0, level}) - signed'({1'b0, high});
  assign over_low  = signed'({1'b0, level}) - signed'({1'b0, low});

  // Events and quotient operands
  logic               start;
  logic               finish;
  logic               at_zero;
  logic signed [12:0] a;
  logic signed [12:0] b;

  // y = 0 with a low threshold of 0 gives over_low = 0; b is then 1
  assign at_zero = (level == 12'd0) && (over_low == 13'sd0);
  assign start   = !burst && over_high > 0;
  assign finish  = burst && (over_low < 0 || at_zero);
  assign a       = burst ? last_over_low : -last_over_high;
  assign b       = burst ? (at_zero ? 13'sd1 : -over_low) : over_high;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      env_y          <= '0;
      burst          <= 1'b0;
      ev_start       <= 1'b0;
      ev_end         <= 1'b0;
      ev_half        <= 1'b0;
      crossing_a     <= '0;
      crossing_b     <= '0;
      last_over_high <= '0;
      last_over_low  <= '0;
    end else begin
      env_y          <= level;
      burst          <= burst ? !finish : start;
      ev_start       <= start;
      ev_end         <= finish;
      ev_half        <= (start || finish) && a >= b;
      crossing_a     <= a[11:0];
      crossing_b     <= b[11:0];
      last_over_high <= over_high;
      last_over_low  <= over_low;
    end
  end

endmodule
