# trg_channel settings

set top_routing_layer Metal5
set supply_nets {VDD VSS}

# Outline: the width comes from the top's row of four tiles with their
# channels, the core height from the cell area at the planned utilization
set core_utilization 0.58
set die_width 508.32
set core_margin {3.78 7.56 4.80 4.80}

# Global placement leaves room for repair and the clock tree
set placement_density 0.66

source flow/trg_channel/scan.tcl
