# trg_channel filler cells; decap cells break Metal1 spacing against the
# routed wires, so the rows get plain fill alone

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies $supply_nets
route_check $stage
