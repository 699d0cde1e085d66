// End of the core reset. core_ready rises one cycle after the synchronized
// reset, and the divider restart pulse fills the cycle between them.
module trg_reset_release (
  input  logic clk,
  input  logic rst_n,
  output logic core_ready,
  output logic divider_restart
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  assign divider_restart = rst_n && !core_ready;

endmodule
