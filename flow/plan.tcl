# Sizes of the floorplan from the cell areas of both levels: tclsh flow/plan.tcl
#
# The tile's die width sets the top's core width (four tiles and three
# channels); the top's die is 1.5 times as wide as tall, and what is left
# beside the tiles, the SRAMs with their halos and the channels must hold the
# top's cells at its utilization. The width that balances this is found by
# bisection and rounded to the site grid.

proc figures {file} {
    set handle [open $file]
    set values [dict create {*}[read $handle]]
    close $handle
    return $values
}

set level trg_channel
source flow/trg_channel/setup.tcl
set tile_utilization $core_utilization
lassign $core_margin tile_bottom tile_top tile_left tile_right
set level albertite_trg
source flow/albertite_trg/setup.tcl

set tile_cells [dict get [figures build/trg_channel/reports/floorplan.txt] cell_area]
set top_cells [expr {[info exists ::env(TOP_CELLS)] ? $::env(TOP_CELLS) : [dict get [figures build/albertite_trg/reports/floorplan.txt] cell_area]}]
set sram_width 784.48
set sram_height 118.78
set row_height 3.78
set site_width 0.48

# Area that the top's rows lose to tiles, channels, SRAMs and halos, for a tile of width w
proc layout {w} {
    global tile_cells tile_utilization tile_bottom tile_top tile_left tile_right
    global tile_channel die_margin die_aspect sram_width sram_height sram_halo sram_column_gap
    set tile_height [expr {$tile_cells / $tile_utilization / ($w - $tile_left - $tile_right) + $tile_bottom + $tile_top}]
    set core_width [expr {4 * $w + 3 * $tile_channel}]
    set core_height [expr {($core_width + 2 * $die_margin) / $die_aspect - 2 * $die_margin}]
    set taken [expr {(4 * $w + 3 * $tile_channel) * ($tile_height + $sram_halo)
                     + 4 * ($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo)}]
    return [list $tile_height $core_width $core_height [expr {$core_width * $core_height - $taken}]]
}

set low 200.0
set high 1000.0
while {$high - $low > 0.01} {
    set w [expr {($low + $high) / 2}]
    if {[lindex [layout $w] 3] * $core_utilization > $top_cells} {
        set high $w
    } else {
        set low $w
    }
}
set width [expr {round($w / $site_width) * $site_width}]
lassign [layout $width] tile_height core_width core_height rows
set block_height [expr {2 * $sram_height + 4 * $sram_halo}]
set spine [expr {$core_height - $tile_height - $block_height - $north_strip_height}]
puts [format "tile cells %.0f um2, top cells %.0f um2" $tile_cells $top_cells]
puts [format "tile die width %.2f um (set %.2f), tile height %.2f um" $width $die_width $tile_height]
puts [format "top core %.2f x %.2f um, rows %.0f um2, top utilization %.1f%%" $core_width $core_height $rows [expr {100 * $top_cells / $rows}]]
puts [format "spine %.2f um, SRAM block height %.2f um, north strip %.2f um" $spine $block_height $north_strip_height]
