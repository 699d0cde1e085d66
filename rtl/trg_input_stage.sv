// West input registers, spine register and advance-enable registers. The
// spine register loads only with a valid pair, so that the samples, which
// the front end may change in every cycle, reach the deskew rings and the
// tile inputs only on steps.
module trg_input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [79:0] smp_data,
  input  logic        smp_valid,
  input  logic        settings_known,

  output logic        valid_west,
  output logic [79:0] spine_data,
  output logic [3:0]  advance_channel,
  output logic        advance_combine
);

  logic [79:0] data_west;
  logic [3:0]  spine_clk;

  // West input registers, every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_west  <= '0;
      valid_west <= 1'b0;
    end else begin
      data_west  <= smp_data;
      valid_west <= smp_valid && settings_known;
    end
  end

  // One enable register per region, and the spine register at the same level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_channel <= '0;
      advance_combine <= 1'b0;
    end else begin
      advance_channel <= {4{valid_west}};
      advance_combine <= valid_west;
    end
  end

  // The gates also open in reset. A reset that is already low when a
  // simulation starts has no falling edge, so only clock edges clear these.
  for (genvar channel = 0; channel < 4; channel++) begin : g_spine
    trg_clock_gate u_spine_gate (
      .clk         (clk),
      .enable      (valid_west || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (spine_clk[channel])
    );

    always_ff @(posedge spine_clk[channel] or negedge rst_n) begin
      if (!rst_n) begin
        spine_data[20*channel +: 20] <= '0;
      end else begin
        spine_data[20*channel +: 20] <= data_west[20*channel +: 20];
      end
    end
  end

endmodule
