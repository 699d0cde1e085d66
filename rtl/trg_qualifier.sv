// Width and gap qualifier of one channel
module trg_qualifier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        core_ready,

  // Tile output register
  input  logic        ev_start,
  input  logic        ev_end,
  input  logic        ev_half,

  // Settings (axi_clk) and their write flag
  input  logic        settings_written,
  input  logic [15:0] wmin,
  input  logic [15:0] wmax,
  input  logic [15:0] gmin,
  input  logic [15:0] gmax,

  output logic        end_step,
  output logic        qualified,
  output logic        end_half,
  output logic [15:0] width
);

  logic        gated_clk;
  logic        bounds_clk;

  logic [15:0] wmin_q;
  logic [15:0] wmax_q;
  logic [15:0] gmin_q;
  logic [15:0] gmax_q;

  logic [15:0] gap_count_q;
  logic [15:0] burst_gap_q;
  logic [15:0] width_next;
  logic [15:0] gap_next;
  logic        width_ok;
  logic        gap_ok;

  // The gates also open in reset. A reset that is already low when a
  // simulation starts has no falling edge, so only clock edges clear these.
  trg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The bounds change only after a host write or either reset, and reload
  // at the first clk edge after a core reset, when core_ready is still low.
  trg_clock_gate u_bounds_gate (
    .clk         (clk),
    .enable      (settings_written || !core_ready),
    .test_enable (scan_en),
    .gated_clk   (bounds_clk)
  );

  // Bounds, registered on clk
  always_ff @(posedge bounds_clk or negedge rst_n) begin
    if (!rst_n) begin
      wmin_q <= 16'h0001;
      wmax_q <= 16'hFFFF;
      gmin_q <= 16'h0000;
      gmax_q <= 16'hFFFF;
    end else begin
      wmin_q <= wmin;
      wmax_q <= wmax;
      gmin_q <= gmin;
      gmax_q <= gmax;
    end
  end

  // Saturating step counts
  assign width_next = ev_start ? 16'd0 :
                      (width == 16'hFFFF) ? width : width + 16'd1;
  assign gap_next   = ev_end ? 16'd0 :
                      (gap_count_q == 16'hFFFF) ? gap_count_q : gap_count_q + 16'd1;

  // The gap of a burst is taken at its start, its width at its end
  assign width_ok = (width_next >= wmin_q) && (width_next <= wmax_q);
  assign gap_ok   = (burst_gap_q >= gmin_q) && (burst_gap_q <= gmax_q);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      width       <= '0;
      gap_count_q <= 16'hFFFF;
      burst_gap_q <= '0;
      end_step    <= 1'b0;
      qualified   <= 1'b0;
      end_half    <= 1'b0;
    end else begin
      width       <= width_next;
      gap_count_q <= gap_next;
      if (ev_start) begin
        burst_gap_q <= gap_next;
      end
      end_step    <= ev_end;
      qualified   <= ev_end && width_ok && gap_ok;
      end_half    <= ev_half;
    end
  end

endmodule
