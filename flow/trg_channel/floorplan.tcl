# trg_channel floorplan

# Core rows from the cell area, scan flops counted, at the planned utilization
set site_width 0.48
set row_height 3.78
set cell_area [scan_cell_area]
lassign $core_margin bottom top left right
set sites [expr {int(round(($die_width - $left - $right) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($cell_area / $core_utilization / $core_width / $row_height))}]
initialize_floorplan -site CoreSite -rows $rows -sites $sites -core_space $core_margin
source flow/lib/tracks.tcl

set core_height [expr {$rows * $row_height}]
set utilization [expr {$cell_area / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $core_width $core_height [expr {100 * $utilization}]]
set handle [open $reports/floorplan.txt w]
puts $handle "cell_area $cell_area\ncore_width $core_width\ncore_height $core_height\nutilization $utilization"
close $handle

# Scan flops before the grid is built
scan_swap $scan_enable
