# albertite_trg global route, repair on its wires, antenna diodes

# Diodes at the tiles' edges first, while the rows can still take them
route_block_diodes trg_channel sg13g2_antennanp
detailed_placement
check_placement -verbose

# Room left to the detailed router. The tile's adjustments (0.65 on Metal2,
# 0.5 on Metal3, 0.15 above) overflowed the gap between the SRAM columns,
# its mouths and the rows under the SRAMs by 805 tracks, since the wires
# between the spine and the north strip can only take the gap, the side
# columns and TopMetal1 over the SRAMs. Metal2, which takes the cells' pins,
# keeps half its tracks free where the cells crowd, over the spine and the
# north strip. Elsewhere Metal2 and Metal3 keep 0.15, the upper layers,
# which carry long wires with few vias, 0.05, and TopMetal1, the only
# vertical layer over the SRAMs, nothing. A region's cut comes on top of
# the layer's, so 0.41 on 0.15 leaves half.
set_global_routing_layer_adjustment Metal2-Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.0
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend sram_boxes [$inst getBBox]
    }
}
set sram_bottom [expr {[tcl::mathfunc::min {*}[lmap box $sram_boxes { $box yMin }]] / $micron - $sram_halo}]
set sram_top [expr {[tcl::mathfunc::max {*}[lmap box $sram_boxes { $box yMax }]] / $micron + $sram_halo}]
set tile_top [expr {[[[$block findInst u_channel0] getBBox] yMax] / $micron}]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / $micron} }] \
    core_west core_bottom core_east core_top

# The rows along the SRAM block, one gcell of 7.2 um deep, keep Metal2 at
# the small cut: every wire into the SRAM pins and through the gap turns
# there. The regions end on the gcell grid, which starts at the die's
# corner, since a gcell that a region only touches takes its cut too. At
# the north mouth of the gap that left 3 um at the small cut, and the gcell
# above it overflowed. From release 2.0 the reset nets of the groups leave
# the synchronizers in the north strip's middle and turn down into the gap,
# and the first strip row over the mouth overflowed by one track (run
# albertite_trg-14), so the strip's cut starts a row higher.
set gcell 7.2
set die [$block getDieArea]
set grid_y [expr {[$die yMin] / $micron}]
set spine_top [expr {$grid_y + (floor(($sram_bottom - $grid_y) / $gcell) - 1) * $gcell}]
set strip_bottom [expr {$grid_y + (ceil(($sram_top - $grid_y) / $gcell) + 2) * $gcell}]
set spine [list $core_west $tile_top $core_east $spine_top]
set north_strip [list $core_west $strip_bottom $core_east $core_top]
puts "groute: Metal2 cut below [format %.2f $spine_top] um and above [format %.2f $strip_bottom] um"
set crowded [list $spine $north_strip]
foreach region $crowded {
    set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.41
}
route_global $stage 150 0

# Repair on the global routes; only the nets that it touches are routed again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# The first route's markers stay in the database, and the router writes them
# into the next report, so that the count after the repair would read the
# first route's overflow. Remove them, so that the count is this route's.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL" && $markers ne ""} {
    odb::dbMarkerCategory_destroy $markers
}
route_global $stage 150 1 incremental

repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose
