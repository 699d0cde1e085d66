# Bad input for the flat timing check: the clock buffers of one tile made
# three times as slow, which must fail that tile's insertion and the skew
set_timing_derate -late -cell_delay 3.0 [get_cells u_channel2/clkbuf_*]
