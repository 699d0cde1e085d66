# Deliberately wrong tile settings: the floorplan check must fail on each
set core_utilization 0.70
set top_routing_layer TopMetal1
set scan_inputs {scan_in[0] scan_in[1] scan_in[2]}
set scan_outputs {scan_out[0] scan_out[1] scan_out[2]}
