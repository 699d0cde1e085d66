// Hilbert multiply-accumulate for both samples of a step.
// The window's taps are pre-subtracted in pairs, since the filter is
// antisymmetric, and each difference is multiplied by its coefficient from
// the active set. The products of each sample are added in two halves and
// then in full, at full precision, and the centre samples travel alongside.
module trg_hilbert_mac #(
  parameter int NCOEF = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      advance,
  input  logic                      scan_en,
  input  logic [12*NCOEF-1:0]       coef_in,
  input  logic                      coef_load,
  input  logic [2*NCOEF-1:0][9:0]   even,
  input  logic [2*NCOEF:0][9:0]     odd,
  output logic signed [22+$clog2(NCOEF)-1:0] sum [2],
  output logic signed [9:0]         centre [2]
);

  // A difference of two 10-bit samples never reaches -1024, so every
  // product fits 22 bits, and a sum of N products 22 plus log2(N) rounded up.
  localparam int ProductWidth = 22;
  localparam int Half         = (NCOEF + 1) / 2;
  localparam int HalfWidth    = ProductWidth + $clog2(Half);
  localparam int SumWidth     = ProductWidth + $clog2(NCOEF);

  logic product_clk;
  logic sum_clk;
  logic coef_clk;

  trg_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  trg_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  trg_clock_gate u_gate_coef (
    .clk         (clk),
    .enable      (coef_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  // Active coefficient set
  logic signed [11:0] coef [NCOEF];

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NCOEF; k++) coef[k] <= '0;
    end else begin
      for (int k = 0; k < NCOEF; k++) coef[k] <= coef_in[12*k +: 12];
    end
  end

  // Pre-subtraction
  // Sample 2p uses the odd samples and sample 2p+1 the even ones. Entry N
  // of each line is the centre pair.
  logic signed [10:0] difference [2][NCOEF];
  logic signed [9:0]  centre_difference [2];

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NCOEF; k++) begin
        difference[0][k] <= '0;
        difference[1][k] <= '0;
      end
      centre_difference[0] <= '0;
      centre_difference[1] <= '0;
    end else begin
      for (int k = 0; k < NCOEF; k++) begin
        difference[0][k] <= 11'(signed'(odd[NCOEF+1+k])) - 11'(signed'(odd[NCOEF-k]));
        difference[1][k] <= 11'(signed'(even[NCOEF+k])) - 11'(signed'(even[NCOEF-1-k]));
      end
      centre_difference[0] <= even[NCOEF];
      centre_difference[1] <= odd[NCOEF];
    end
  end

  // Products
  logic signed [ProductWidth-1:0] product [2][NCOEF];
  logic signed [9:0]              centre_product [2];

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NCOEF; k++) begin
        product[0][k] <= '0;
        product[1][k] <= '0;
      end
      centre_product[0] <= '0;
      centre_product[1] <= '0;
    end else begin
      for (int k = 0; k < NCOEF; k++) begin
        product[0][k] <= difference[0][k] * coef[k];
        product[1][k] <= difference[1][k] * coef[k];
      end
      centre_product <= centre_difference;
    end
  end

  // Half sums
  logic signed [HalfWidth-1:0] low_sum [2];
  logic signed [HalfWidth-1:0] high_sum [2];
  logic signed [HalfWidth-1:0] low_half [2];
  logic signed [HalfWidth-1:0] high_half [2];
  logic signed [9:0]           centre_half [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      low_sum[s]  = '0;
      high_sum[s] = '0;
      for (int k = 0; k < Half; k++) low_sum[s] = low_sum[s] + HalfWidth'(product[s][k]);
      for (int k = Half; k < NCOEF; k++) high_sum[s] = high_sum[s] + HalfWidth'(product[s][k]);
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        low_half[s]    <= '0;
        high_half[s]   <= '0;
        centre_half[s] <= '0;
      end
    end else begin
      low_half    <= low_sum;
      high_half   <= high_sum;
      centre_half <= centre_product;
    end
  end

  // Full sums
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        sum[s]    <= '0;
        centre[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        sum[s] <= SumWidth'(low_half[s]) + SumWidth'(high_half[s]);
      end
      centre <= centre_half;
    end
  end

endmodule
