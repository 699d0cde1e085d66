// Crossing fraction: the low six bits of floor(128 a / (a + b)).
// Restoring division in clock cycles, two quotient bits a stage, after one
// stage that forms the divisor and the remainder left by bit 6. The result
// leaves four edges after the tile output register took the event.
module trg_fraction_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        ev_start,
  input  logic        ev_end,
  input  logic        ev_half,
  input  logic [11:0] crossing_a,
  input  logic [11:0] crossing_b,
  output logic        frac_valid,
  output logic [5:0]  frac,
  output logic        frac_end
);

  // Two steps of restoring division
  function automatic logic [14:0] divide_two(input logic [12:0] remainder,
                                             input logic [12:0] divisor);
    logic [13:0] trial;
    logic [12:0] rest;
    logic [1:0]  bits;
    rest = remainder;
    for (int i = 1; i >= 0; i--) begin
      trial   = {rest, 1'b0};
      bits[i] = trial >= {1'b0, divisor};
      rest    = bits[i] ? 13'(trial - {1'b0, divisor}) : trial[12:0];
    end
    return {bits, rest};
  endfunction

  // The output register loaded at the last edge
  logic loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= advance;
    end
  end

  // Divisor and remainder after bit 6
  logic        valid1;
  logic        end1;
  logic [12:0] divisor1;
  logic [12:0] rest1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1   <= 1'b0;
      end1     <= 1'b0;
      divisor1 <= '0;
      rest1    <= '0;
    end else begin
      valid1   <= loaded && (ev_start || ev_end);
      end1     <= ev_end;
      divisor1 <= 13'(crossing_a) + 13'(crossing_b);
      rest1    <= ev_half ? 13'(crossing_a - crossing_b) : {crossing_a, 1'b0};
    end
  end

  // Bits 5 and 4
  logic        valid2;
  logic        end2;
  logic [12:0] divisor2;
  logic [12:0] rest2;
  logic [1:0]  bits2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2   <= 1'b0;
      end2     <= 1'b0;
      divisor2 <= '0;
      rest2    <= '0;
      bits2    <= '0;
    end else begin
      valid2         <= valid1;
      end2           <= end1;
      divisor2       <= divisor1;
      {bits2, rest2} <= divide_two(rest1, divisor1);
    end
  end

  // Bits 3 and 2
  logic        valid3;
  logic        end3;
  logic [12:0] divisor3;
  logic [12:0] rest3;
  logic [3:0]  bits3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3   <= 1'b0;
      end3     <= 1'b0;
      divisor3 <= '0;
      rest3    <= '0;
      bits3    <= '0;
    end else begin
      valid3              <= valid2;
      end3                <= end2;
      divisor3            <= divisor2;
      {bits3[1:0], rest3} <= divide_two(rest2, divisor2);
      bits3[3:2]          <= bits2;
    end
  end

  // Bits 1 and 0, into the output register
  logic [14:0] last_step;

  assign last_step = divide_two(rest3, divisor3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frac_valid <= 1'b0;
      frac_end   <= 1'b0;
      frac       <= '0;
    end else begin
      frac_valid <= valid3;
      frac_end   <= end3;
      frac       <= {bits3, last_step[14:13]};
    end
  end

endmodule
