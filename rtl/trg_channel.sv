// Channel tile: Hilbert pair, envelope, peak follower, hysteresis and
// crossing fractions for one channel, two samples per step.
module trg_channel #(
  parameter int NCOEF = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  input  logic                  valid_in,
  input  logic [19:0]           smp_in,
  input  logic [12*NCOEF-1:0]   coef_in,
  input  logic                  coef_load,
  input  logic [3:0]            release_shift,
  input  logic [11:0]           thr_high,
  input  logic [11:0]           thr_low,

  output logic [11:0]           env_y,
  output logic                  burst,
  output logic                  ev_start,
  output logic                  ev_end,
  output logic                  ev_half,
  output logic                  frac_valid,
  output logic [5:0]            frac,
  output logic                  frac_end
);

  // Advance enable at the valid pin
  logic advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= valid_in;
    end
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // Hilbert pair
  logic [2*NCOEF-1:0][9:0]          even;
  logic [2*NCOEF:0][9:0]            odd;
  logic signed [22+$clog2(NCOEF)-1:0] sum [2];
  logic signed [9:0]                centre [2];

  trg_hilbert_window #(
    .NCOEF (NCOEF)
  ) u_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (advance),
    .scan_en (scan_en),
    .smp_in  (smp_in),
    .even    (even),
    .odd     (odd)
  );

  trg_hilbert_mac #(
    .NCOEF (NCOEF)
  ) u_mac (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .coef_in   (coef_in),
    .coef_load (coef_load),
    .even      (even),
    .odd       (odd),
    .sum       (sum),
    .centre    (centre)
  );

  // Envelope and follower
  logic [11:0] envelope [2];
  logic [11:0] level;

  trg_envelope #(
    .NCOEF (NCOEF)
  ) u_envelope (
    .clk      (clk),
    .rst_n    (rst_n),
    .advance  (advance),
    .scan_en  (scan_en),
    .sum      (sum),
    .centre   (centre),
    .envelope (envelope)
  );

  trg_peak_follower u_follower (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .scan_en       (scan_en),
    .release_shift (release_shift),
    .envelope      (envelope),
    .level         (level)
  );

  // Hysteresis and crossing fraction
  logic [11:0] crossing_a;
  logic [11:0] crossing_b;

  trg_hysteresis u_hysteresis (
    .clk        (clk),
    .rst_n      (rst_n),
    .advance    (advance),
    .scan_en    (scan_en),
    .thr_high   (thr_high),
    .thr_low    (thr_low),
    .level      (level),
    .env_y      (env_y),
    .burst      (burst),
    .ev_start   (ev_start),
    .ev_end     (ev_end),
    .ev_half    (ev_half),
    .crossing_a (crossing_a),
    .crossing_b (crossing_b)
  );

  trg_fraction_divider u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .advance    (advance),
    .ev_start   (ev_start),
    .ev_end     (ev_end),
    .ev_half    (ev_half),
    .crossing_a (crossing_a),
    .crossing_b (crossing_b),
    .frac_valid (frac_valid),
    .frac       (frac),
    .frac_end   (frac_end)
  );

endmodule
