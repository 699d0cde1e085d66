# trg_channel ECO on the clocked placement: where setup still fails, take out
# the chains of rebuffers that repair strung on the failing paths, then
# repair those paths again. Scan chains, the tree and the grid stay.

estimate_parasitics -placement
set rebuffers {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max 0.0] {
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne "" && [string match rebuffer* [get_full_name $cell]]} {
            lappend rebuffers [get_full_name $cell]
        }
    }
}
set rebuffers [lsort -unique $rebuffers]
puts "eco: [llength $rebuffers] rebuffers on failing paths"

# remove_buffers with no names strips every buffer, the clock tree too
if {[llength $rebuffers]} {
    remove_buffers {*}$rebuffers
    estimate_parasitics -placement
}
repair_timing -setup
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose
