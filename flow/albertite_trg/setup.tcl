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

# The gap between the SRAM columns carries the clock and the wires between
# the spine and the north strip, and the north strip carries the record read
# data of channels 0 and 1 east to the AXI slave. A gap of 20.16 um and a
# strip of 86.94 um overflowed at global route.
set sram_column_gap 80.64
set north_strip_height 105.84

# Global placement leaves room for repair and the clock tree. At 0.62 it
# spread the spine's deskew lines and trackers into the side columns and the
# north strip, and their wires crossed the SRAM block.
set placement_density 0.70

source flow/albertite_trg/scan.tcl

# Paths through clear arcs are timed from release 2.0
source flow/albertite_trg/clear_arcs.tcl
