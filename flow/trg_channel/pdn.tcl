# trg_channel power grid: Metal1 rails, Metal4 and Metal5 straps, supply pins on Metal5

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name tile -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid tile -layer Metal5 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
pdngen
