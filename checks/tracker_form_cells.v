// Logic model of the kit's scan clock gate for the tracker form proof alone:
// the gated clock as a function of its enables, so that the proof compares
// the gates' enables too. Written for the proof; not a model of the cell's
// timing or latch.
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule
