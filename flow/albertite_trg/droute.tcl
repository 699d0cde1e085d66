# albertite_trg detailed route, then repair on extracted wires

source flow/albertite_trg/mend.tcl

# TopMetal1 is the only vertical layer over the SRAMs, beside the straps,
# and the router can leave a spacing marker or two there
detailed_route -output_drc $reports/$stage.drc.rpt
repair_routed_timing -hold_margin 0.05
detailed_route -check_only -output_drc $reports/$stage.drc.rpt
route_mend $stage 3
route_check $stage
