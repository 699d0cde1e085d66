// Power-up state of the AXI clock divider for the power-up bench's
// four-state netlist runs
`timescale 1ns/1ps

// The divider register has no reset, so that axi_clk runs while the core is
// in reset. In four states it stays unknown until the core reset ends, and
// on the netlists that unknown clock reaches the memory test's start
// register. The register takes 0 at time zero, as silicon takes some value
// and as *Albertite-TRG integration notes*, section Clocks, tells a chip's
// gate-level simulation to do. Every other register starts unknown.
module powerup_divider_up;
  initial albertite_trg_powerup_tb.dut.\u_clock_div/divider_q$_SDFF_PP0_ .IQ = 1'b0;
endmodule
