// Power-up state of the AXI clock divider for the memory test's netlist runs
`timescale 1ns/1ps

// The divider register has no reset, so that axi_clk runs while the core is
// in reset and the AXI reset synchronizer takes s_axi_aresetn then. From X
// it would stay unknown until the core reset ends, and the AXI domain would
// leave its reset two edges later than on silicon, while the core already
// runs. The register takes 0 at time zero, as silicon takes some value.
module mbist_power_up;
  initial albertite_trg_mbist_tb.dut.\u_clock_div/divider_q$_SDFF_PP0_ .IQ = 1'b0;
endmodule
