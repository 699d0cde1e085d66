# Timing ECO of release 1.1's routed top: the record writers' capture
# registers go to their SRAM's data pins

source flow/lib/setup.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
source flow/albertite_trg/mend.tcl
source eco/capture.tcl

# Results go to the ECO's own folder; release 1.1's stays as it is
set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Start, timed on sign-off's extraction
eco_signoff_parasitics $build/start.spef
eco_slack_report $reports/start.timing.rpt

remove_fillers
global_route -start_incremental

# Capture registers of the south-facing SRAMs
set moved {}
foreach sram [eco_srams $block $sram] {
    if {[$sram getOrient] ne "R0"} {
        continue
    }
    set captures [eco_capture_registers $sram]
    puts "eco: [$sram getName]: [llength $captures] capture registers, [eco_remove_buffers $captures] buffers taken off their data inputs"
    eco_place_at_pins $block $sram $captures
    eco_regroup_clock $block $sram $captures
    set channel [regexp -inline {\d+} [$sram getName]]
    eco_local_feed $block $sram $captures RESET_B eco_reset_$channel
    eco_local_feed $block $sram $captures SCE eco_scan_enable_$channel
    lappend moved {*}$captures
}
puts "eco: [llength $moved] capture registers moved, $::eco_removed_buffers buffers left without loads removed"
puts "eco: [eco_scan_links $block $moved] scan links across the SRAMs buffered"

# Only the moved and new cells find their sites
proc eco_legalize {block names} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
eco_legalize $block $::eco_placed
eco_report_moves $block $reports/moves.txt

global_connect
global_route -end_incremental
detailed_route -output_drc $reports/eco.drc.rpt
route_mend eco 3

# Drivers near their load or slew limit
eco_signoff_parasitics $build/routed.spef
set resized [eco_resize_near_limits]
puts "eco: [llength $resized] drivers near their load or slew limit resized"
if {[llength $resized]} {
    global_route -start_incremental
    foreach item $resized {
        replace_cell {*}[lrange $item 0 1]
    }
    eco_legalize $block [lmap item $resized {lindex $item 2}]
    global_route -end_incremental
    detailed_route -output_drc $reports/eco.drc.rpt
    route_mend eco 3
}

# Hold in both modes at the fast corner
eco_signoff_parasitics $build/resized.spef
set pins [eco_hold_pins fast 0.05]
set_mode func
flow_constraints
read_sdc -mode shift constraints/albertite_trg.shift.sdc
define_scene shift_fast -mode shift -liberty [concat [list $cell_lib(fast)] $macro_libs(fast)]
set_mode shift
set_propagated_clock [all_clocks]
read_spef -corner shift_fast $build/resized.spef.fast
foreach pin [eco_hold_pins shift_fast 0.05] {
    if {$pin ni $pins} {
        lappend pins $pin
    }
}
set_mode func
flow_constraints
puts "eco: [llength $pins] inputs short of 0.05 ns of hold at the fast corner"
if {[llength $pins]} {
    global_route -start_incremental
    set index 0
    set names {}
    foreach pin $pins {
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pin] \
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        lappend names eco_hold_$index
        incr index
    }
    eco_legalize $block $names
    global_route -end_incremental
    detailed_route -output_drc $reports/eco.drc.rpt
    route_mend eco 3
}

# End
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies $supply_nets
route_check eco
eco_signoff_parasitics $build/final.spef
eco_slack_report $reports/end.timing.rpt

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
