// Commit pipeline, core side. The slave raises commit_start for one axi_clk
// cycle at the commit's handshake edge W. Stage 1 takes its first clk cycle
// at W+1, and the per-tile load registers pulse at W+5 so that every active
// set loads at W+6. A core reset clears the chain, and each stage drops the
// commit while the AXI domain is in reset. The acknowledge is high from W+7
// to W+9, so the slave's edge at W+8 sees it whether axi_clk, which comes
// from a register on clk, is taken as early or late against this edge.
module trg_commit_pipe (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  input  logic       core_ready,

  input  logic       commit_start,
  output logic [3:0] coef_load,
  output logic       commit_ack
);

  logic       seen_q;
  logic [3:0] stage_q;
  logic       loaded_q;
  logic [1:0] ack_q;

  // Marks the second clk cycle of commit_start. It belongs to the AXI reset
  // domain, so a short core reset cannot start the chain a second time.
  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      seen_q <= 1'b0;
    end else begin
      seen_q <= commit_start;
    end
  end

  // Stages W+1 to W+4, with no start in the first cycle after a core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q[0] <= commit_start && !seen_q && core_ready && axi_rst_n;
      stage_q[1] <= stage_q[0] && axi_rst_n;
      stage_q[2] <= stage_q[1] && axi_rst_n;
      stage_q[3] <= stage_q[2] && axi_rst_n;
    end
  end

  // One load register per tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_load <= '0;
      loaded_q  <= 1'b0;
    end else begin
      coef_load <= {4{stage_q[3] && axi_rst_n}};
      loaded_q  <= |coef_load;
    end
  end

  // Acknowledge over two cycles. These registers belong to the AXI reset
  // domain, so a core reset that starts after the load leaves the answer OKAY.
  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ack_q <= '0;
    end else begin
      ack_q <= {ack_q[0], loaded_q};
    end
  end

  assign commit_ack = |ack_q;

endmodule
