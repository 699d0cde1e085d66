# albertite_trg power grid: Metal1 rails, Metal4 and Metal5 straps over the
# top's rows, Metal5 across the SRAMs' supply pins, TopMetal1 over the whole
# die down onto the tiles' Metal5, and the chip grid's TopMetal2 straps east
# to west across the TopMetal1 straps. The TopMetal2 straps are the macro's
# supply pins (Albertite-TRG floorplan, Power grid).

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal4 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid top -layer Metal5 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid top -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
# 20 um wide (under the 30 um at which a slit is due), a VDD and a VSS strap
# every 88.2 um: 45.3% of TopMetal2, centred on the die (first centre 23.31 um
# above the die's south edge, the core's 15.12 um plus 8.19)
add_pdn_stripe -grid top -layer TopMetal2 -width 20.0 -pitch 88.2 -offset 8.19 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 Metal5}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# SRAMs: their supply pins stand upright on Metal4 along the pin edge
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_256x64_c2_bm_bist -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 12.6 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Tiles: their Metal5 supply pins take TopMetal1 vias
define_pdn_grid -macro -name tile -cells trg_channel
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

pdngen
