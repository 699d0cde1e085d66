# albertite_trg floorplan, south to north: the row of four tiles, the spine,
# two rows of SRAMs back to back, the north strip; side columns beside the SRAMs

set db [ord::get_db]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    global micron
    return [expr {double($value) / $micron}]
}
set site_width 0.48
set row_height 3.78

set tile_master [$db findMaster trg_channel]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_master [$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# Core width from the row of tiles, height from the die's aspect
set core_width [expr {4 * $tile_width + 3 * $tile_channel}]
set sites [expr {int(round($core_width / $site_width))}]
set die_width [expr {$sites * $site_width + 2 * $die_margin}]
set rows [expr {int(floor(($die_width / $die_aspect - 2 * $die_margin) / $row_height))}]
initialize_floorplan -site CoreSite -rows $rows -sites $sites -core_space $die_margin
source flow/lib/tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_top [um [$core yMax]]
set core_height [expr {$core_top - $core_y}]

# Tiles along the south edge, all in orientation N, pins up into the spine
set block [ord::get_db_block]
for {set channel 0} {$channel < 4} {incr channel} {
    set x [expr {$core_x + $channel * ($tile_width + $tile_channel)}]
    place_macro -macro_name u_channel$channel -location [list $x $core_y] -orientation R0 -exact
    [$block findInst u_channel$channel] setPlacementStatus FIRM
}

# SRAM block, centred: the upper row hangs below the north strip in FS with
# its pins up, the lower row stands on it in N with its pins down into the
# spine. The clock comes down the gap between the two columns.
set block_width [expr {2 * $sram_width + 4 * $sram_halo + $sram_column_gap}]
set west_x [expr {$core_x + round(($core_width - $block_width) / 2 / $site_width) * $site_width + $sram_halo}]
set east_x [expr {$west_x + $sram_width + 2 * $sram_halo + $sram_column_gap}]
set upper_y [expr {$core_top - $north_strip_height - $sram_halo - $sram_height}]
set lower_y [expr {$upper_y - 2 * $sram_halo - $sram_height}]
set places [dict create 0 [list $west_x $upper_y MX] 3 [list $east_x $upper_y MX] \
                        1 [list $west_x $lower_y R0] 2 [list $east_x $lower_y R0]]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} {
        continue
    }
    # the channel is the last number in the instance's name
    regexp {(\d+)\D*$} [$inst getName] -> channel
    lassign [dict get $places $channel] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Rows stay clear of the halos around the SRAMs and of the channels between tiles
cut_rows -halo_width_x [expr {$tile_channel / 2}] -halo_width_y $sram_halo

# The clock gap is the one way for wires between the spine and the north
# strip near the middle of the die. The placer filled it with logic in run
# albertite_trg-06, and global routing overflowed there, so a soft blockage
# keeps global placement out of it and out of two rows at each mouth, where
# its wires turn; legalizing and the clock tree may still use them.
set gap_x [expr {$west_x + $sram_width + $sram_halo}]
set gap_bottom [expr {$lower_y - $sram_halo - 2 * $row_height}]
set gap_top [expr {$upper_y + $sram_height + $sram_halo + 2 * $row_height}]
odb::dbBlockage_create $block [expr {round($gap_x * $micron)}] [expr {round($gap_bottom * $micron)}] \
    [expr {round(($gap_x + $sram_column_gap) * $micron)}] [expr {round($gap_top * $micron)}]
[lindex [$block getBlockages] end] setSoft

set spine_height [expr {$lower_y - $sram_halo - $core_y - $tile_height}]
set side_width [expr {($core_width - $block_width) / 2}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width [expr {$rows * $row_height + 2 * $die_margin}] $core_width $core_height]
puts [format "floorplan: tiles %.2f x %.2f um, spine %.2f um, SRAM block %.2f x %.2f um, side columns %.2f um, north strip %.2f um" \
    $tile_width $tile_height $spine_height $block_width [expr {2 * $sram_height + 4 * $sram_halo}] $side_width $north_strip_height]

# Utilization over the rows that are left
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area [scan_cell_area]
set utilization [expr {$cell_area / $row_area}]
puts [format "floorplan: top cells %.0f um2, rows %.0f um2, utilization %.1f%%" $cell_area $row_area [expr {100 * $utilization}]]
set handle [open $reports/floorplan.txt w]
puts $handle "cell_area $cell_area\nrow_area $row_area\nutilization $utilization\nspine_height $spine_height"
close $handle

scan_swap $scan_enable
