# trg_channel global route, repair on its wires, antenna diodes

# Metal2 and Metal3 carry the pin access and the short wires between rows,
# so the global router leaves much of them to the detailed router
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
route_global $stage 50 0

estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
route_global $stage

repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose
