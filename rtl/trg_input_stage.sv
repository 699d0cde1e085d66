// West input registers, spine register and advance-enable registers
module trg_input_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [79:0] smp_data,
  input  logic        smp_valid,

  output logic        valid_west,
  output logic [79:0] spine_data,
  output logic [3:0]  advance_channel,
  output logic        advance_combine
);

  logic [79:0] data_west;

  // West input registers, every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_west  <= '0;
      valid_west <= 1'b0;
    end else begin
      data_west  <= smp_data;
      valid_west <= smp_valid;
    end
  end

  // One enable register per region, and the spine register at the same level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_data      <= '0;
      advance_channel <= '0;
      advance_combine <= 1'b0;
    end else begin
      spine_data      <= data_west;
      advance_channel <= {4{valid_west}};
      advance_combine <= valid_west;
    end
  end

endmodule
