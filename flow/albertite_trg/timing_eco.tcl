# albertite_trg: the last setup misses of the ECO that takes release 2.1's
# routed top to the present netlist, repaired on the routed database. The
# ECO places the tracker's new gates beside cells that kept their places,
# and its own repair left the floor and peak averages' paths from the
# tiles' y a little short (record albertite_trg-17). The repair keeps the
# margins of release 2.1's routed ECO: hold 0.05 ns at the fast corner, 2%
# of the period for fill, and 15% and 10% under the load and slew limits,
# which sign-off's extraction reads with 1.12 times the capacitance.

source flow/albertite_trg/mend.tcl

remove_fillers
repair_routed_timing -setup_margin 0.0 -hold_margin 0.05 -fill_share 0.02 \
    -design_args {-cap_margin 15 -slew_margin 10}
detailed_route -check_only -output_drc $reports/$stage.drc.rpt
route_mend $stage

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies $supply_nets
route_check $stage
