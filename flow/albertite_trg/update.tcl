# albertite_trg: release 2.1's routed top takes on the netlist of the
# present RTL, whose registers have been given release 2.1's scan flops and
# chains (flow/lib/scan_like.py). Only the cells and nets that the change
# touches are placed and routed again.

source flow/albertite_trg/mend.tcl
source tools/take_netlist.tcl

remove_fillers
take_netlist $build/0_synth_scan.v $level
flow_constraints
detailed_route -output_drc $reports/$stage.drc.rpt
route_mend $stage

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies $supply_nets
route_check $stage
