// Threshold tracker of one channel. A floor average (12.8 bits) follows the
// tile's y between bursts, and a peak average takes each burst's peak once, on
// the step after its end, with a shift k taken from the interval between
// burst starts. Both hold inside a burst. The threshold register places high
// and low at programmed fractions between them; while tracking is on, its
// outputs are at least one above the present floor average rounded up. The
// averages load their initial values while tracking is off, at every edge
// that their gate passes.
module trg_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        core_ready,

  // Tile output register
  input  logic [11:0] env_y,
  input  logic        burst,
  input  logic        ev_start,

  // Qualifier's end flag (the step before ended a burst) and the record
  // writer's peak of that burst
  input  logic        end_step,
  input  logic [11:0] burst_peak,

  // Settings (axi_clk) and their write flag
  input  logic        settings_written,
  input  logic        trk_en,
  input  logic [3:0]  kmin,
  input  logic [3:0]  kmax,
  input  logic [11:0] floor_init,
  input  logic [11:0] peak_init,
  input  logic [7:0]  frac_high,
  input  logic [7:0]  frac_low,
  input  logic [15:0] timeout,

  output logic [11:0] thr_high_out,
  output logic [11:0] thr_low_out,
  output logic [23:0] tile_threshold
);

  logic        gated_clk;
  logic        settings_load;
  logic        settings_clk;
  logic        average_clk;

  logic [3:0]  kmin_q;
  logic [3:0]  kmax_q;
  logic [7:0]  frac_high_q;
  logic [7:0]  frac_low_q;
  logic [15:0] timeout_q;

  logic [19:0] floor_q;
  logic [19:0] peak_q;
  logic [15:0] count_q;
  logic [15:0] interval_q;

  logic [3:0]  interval_log2;
  logic [3:0]  k_low;
  logic [3:0]  shift;
  logic [15:0] count_next;
  logic        timed_out;
  logic        load_init;

  logic signed [20:0] floor_error;
  logic signed [20:0] peak_error;
  logic signed [20:0] floor_step;
  logic signed [20:0] peak_step;
  logic [19:0] floor_next;
  logic [19:0] peak_next;
  logic        floor_rise_one;
  logic [11:0] peak_target;
  logic        peak_learn;

  logic [19:0] spread;
  logic [27:0] high_sum;
  logic [27:0] low_sum;
  logic [12:0] floor_bound;
  logic [11:0] bound;
  logic [11:0] thr_high;
  logic [11:0] thr_low;
  logic [19:0] floor_small;

  // The gate also opens in reset. A reset that is already low when a
  // simulation starts has no falling edge, so only clock edges clear these.
  trg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The settings change only after a host write or either reset. Both gates
  // pass the first clk edge after a core reset, when core_ready is still low,
  // which reloads the copies and the initial averages.
  assign settings_load = settings_written || !core_ready;

  trg_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_load),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  trg_clock_gate u_average_gate (
    .clk         (clk),
    .enable      (advance || settings_load),
    .test_enable (scan_en),
    .gated_clk   (average_clk)
  );

  // Settings that feed arithmetic, registered on clk. FRAC_LOW is clamped to
  // FRAC_HIGH here, which gives exactly min(low, high) for the same F and D
  // and keeps the compare out of the multiply stage.
  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      kmin_q      <= 4'd4;
      kmax_q      <= 4'd12;
      frac_high_q <= 8'h80;
      frac_low_q  <= 8'h40;
      timeout_q   <= 16'h1000;
    end else begin
      kmin_q      <= kmin;
      kmax_q      <= kmax;
      frac_high_q <= frac_high;
      frac_low_q  <= (frac_low > frac_high) ? frac_high : frac_low;
      timeout_q   <= timeout;
    end
  end

  // Averaging shift
  always_comb begin
    interval_log2 = '0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      if (interval_q[bit_index]) begin
        interval_log2 = 4'(bit_index);
      end
    end
  end

  assign k_low = (interval_log2 < kmin_q) ? kmin_q : interval_log2;
  assign shift = (k_low > kmax_q) ? kmax_q : k_low;

  // Averages. The peak average learns the last burst's peak on the step
  // after its end, and y between bursts after the timeout: one subtraction,
  // shift and addition serve both, with the target chosen by the
  // qualifier's end flag, a register. The floor rises by at least 1/256
  // while y lies above it, so it reaches a steady y exactly from either
  // side: where that minimum applies the shifted step is 0, so the 1 enters
  // the step's lowest bit ahead of the one addition.
  assign floor_error = $signed({1'b0, env_y, 8'h00}) - $signed({1'b0, floor_q});
  assign peak_target = end_step ? burst_peak : env_y;
  assign peak_error  = $signed({1'b0, peak_target, 8'h00}) - $signed({1'b0, peak_q});
  assign floor_step  = floor_error >>> shift;
  assign peak_step   = peak_error >>> shift;
  assign floor_next  = floor_q + {floor_step[19:1], floor_step[0] | floor_rise_one};
  assign peak_next   = peak_q + peak_step[19:0];

  // Decided beside the shift: 0 < floor_error < 2^shift
  assign floor_small    = floor_error[19:0] & (20'hFFFFF << shift);
  assign floor_rise_one = !floor_error[20] && (floor_error[19:0] != 20'd0) && (floor_small == 20'd0);

  assign timed_out  = (timeout_q != 16'd0) && (count_q >= timeout_q);
  assign peak_learn = end_step || (!burst && timed_out);
  assign load_init = !core_ready || !trk_en;

  always_ff @(posedge average_clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_q <= '0;
      peak_q  <= '0;
    end else if (load_init) begin
      floor_q <= {floor_init, 8'h00};
      peak_q  <= {peak_init, 8'h00};
    end else if (advance) begin
      if (!burst) begin
        floor_q <= floor_next;
      end
      if (peak_learn) begin
        peak_q <= peak_next;
      end
    end
  end

  // Steps since the last start, and the last interval
  assign count_next = (count_q == 16'hFFFF) ? count_q : count_q + 16'd1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q    <= 16'hFFFF;
      interval_q <= 16'hFFFF;
    end else if (ev_start) begin
      count_q    <= '0;
      interval_q <= count_next;
    end else begin
      count_q    <= count_next;
    end
  end

  // Threshold register. Its outputs take the bound where it is larger while
  // tracking is on: one above the present floor average rounded up, at most
  // 4095, which keeps low <= high. The compare lies between this register
  // and the tile's.
  assign spread      = (peak_q > floor_q) ? peak_q - floor_q : '0;
  assign high_sum    = {floor_q, 8'h00} + spread * frac_high_q;
  assign low_sum     = {floor_q, 8'h00} + spread * frac_low_q;
  assign floor_bound = {1'b0, floor_q[19:8]} + 13'd1 + {12'd0, |floor_q[7:0]};
  assign bound       = floor_bound[12] ? 12'hFFF : floor_bound[11:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_high <= '0;
      thr_low  <= '0;
    end else begin
      thr_high <= high_sum[27:16];
      thr_low  <= low_sum[27:16];
    end
  end

  assign thr_high_out = (trk_en && bound > thr_high) ? bound : thr_high;
  assign thr_low_out  = (trk_en && bound > thr_low) ? bound : thr_low;

  // Copy of the tile's threshold register, for THRESH
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_threshold <= '0;
    end else begin
      tile_threshold <= {thr_low_out, thr_high_out};
    end
  end

endmodule
