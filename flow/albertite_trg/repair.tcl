# albertite_trg placement: buffering, setup repair with ideal clocks, legal sites

# Sign-off wants a buffer between every port and the logic behind it,
# registers included
buffer_ports

estimate_parasitics -placement
repair_design

# One tie cell for each group of eight tied pins
source flow/albertite_trg/tie_groups.tcl
share_tie_cells $reports/tie_cells.txt
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
check_supplies $supply_nets
