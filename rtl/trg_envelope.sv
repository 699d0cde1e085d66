// Envelope of both samples: quadrature saturation, magnitudes and the sum
module trg_envelope #(
  parameter int NCOEF = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      advance,
  input  logic                      scan_en,
  input  logic signed [22+$clog2(NCOEF)-1:0] sum [2],
  input  logic signed [9:0]         centre [2],
  output logic [11:0]               envelope [2]
);

  localparam int SumWidth      = 22 + $clog2(NCOEF);
  localparam int QuotientWidth = SumWidth - 11;

  logic step_clk;

  trg_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Saturation and magnitudes
  logic signed [QuotientWidth-1:0] quotient [2];
  logic signed [10:0]              quadrature [2];
  logic [10:0]                     quadrature_magnitude [2];
  logic [9:0]                      centre_magnitude [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      quotient[s] = sum[s][SumWidth-1:11];
      if (quotient[s] > 1023) begin
        quadrature[s] = 11'sd1023;
      end else if (quotient[s] < -1024) begin
        quadrature[s] = -11'sd1024;
      end else begin
        quadrature[s] = quotient[s][10:0];
      end
      quadrature_magnitude[s] = quadrature[s] < 0 ? -quadrature[s] : quadrature[s];
      centre_magnitude[s]     = centre[s] < 0 ? -centre[s] : centre[s];
    end
  end

  // Larger and smaller magnitude
  logic [10:0] larger [2];
  logic [10:0] smaller [2];

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        larger[s]  <= '0;
        smaller[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (quadrature_magnitude[s] > 11'(centre_magnitude[s])) begin
          larger[s]  <= quadrature_magnitude[s];
          smaller[s] <= 11'(centre_magnitude[s]);
        end else begin
          larger[s]  <= 11'(centre_magnitude[s]);
          smaller[s] <= quadrature_magnitude[s];
        end
      end
    end
  end

  // Envelope sum
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) envelope[s] <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        envelope[s] <= 12'(larger[s]) + 12'(smaller[s] >> 2) + 12'(smaller[s] >> 3);
      end
    end
  end

endmodule
