# albertite_trg settings

set top_routing_layer TopMetal1
set supply_nets {VDD VSS}
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist trg_channel}

# Outline: four tiles in a row with their channels set the core width, the
# die is 1.5 times as wide as tall. Utilization is the top's own cells over
# the rows left beside the tiles, SRAMs, halos and channels.
set core_utilization 0.53
set die_aspect 1.5
set die_margin 15.12
set tile_channel 20.16
set sram_halo 10.08
set sram_column_gap 20.16
set north_strip_height 86.94

# Global placement leaves room for repair and the clock tree
set placement_density 0.62

source flow/albertite_trg/scan.tcl
