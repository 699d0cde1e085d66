// End of the core reset. core_ready rises one cycle after the synchronized
// reset, and the divider restart pulse fills the cycle between them. Each core
// reset also makes the sample port wait until s_axi_aresetn is seen high,
// since the settings are unknown from power-up until the AXI reset has acted.
module trg_reset_release (
  input  logic clk,
  input  logic rst_n,
  input  logic settings_reset_n,
  output logic core_ready,
  output logic divider_restart,
  output logic settings_known
);

  logic wait_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  assign divider_restart = rst_n && !core_ready;

  // Sample port wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_q <= 1'b1;
    end else if (settings_reset_n) begin
      wait_q <= 1'b0;
    end
  end

  assign settings_known = !wait_q || settings_reset_n;

endmodule
