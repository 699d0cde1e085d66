# albertite_trg detailed route, then repair on extracted wires

detailed_route -output_drc $reports/$stage.drc.rpt
repair_routed_timing -hold_margin 0.05
route_check $stage
