# Timing ECO of release 1.1's routed top: the SRAM read paths to the
# record writers' capture registers

source flow/lib/setup.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
source flow/albertite_trg/mend.tcl
source eco/capture.tcl

# Results go to the ECO's own folder; release 1.1's stays as it is
set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports
file delete $reports/steps.txt
set block [ord::get_db_block]

# Start, timed on sign-off's extraction
eco_signoff_parasitics $build/start.spef
eco_slack_report $reports/start.timing.rpt
eco_step "release 1.1"

remove_fillers
global_route -start_incremental

# Read paths of every SRAM under 0.5 ns of setup slack whose capture
# register stands more than 50 um from its pin
set picked {}
foreach sram [eco_srams $block $sram] {
    set captures [eco_capture_registers $sram]
    set slow [eco_slow_captures $block $captures 50 0.5]
    puts "eco: [$sram getName]: [llength $captures] capture registers, [llength $slow] far from their pins under 0.5 ns"
    lappend picked $sram $slow
}
set buffered 0
foreach {sram captures} $picked {
    incr buffered [eco_read_buffers $block $sram $captures]
}
puts "eco: $buffered read paths buffered at their SRAM pins"

# Only the new cells find their sites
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

# Hold in both modes at the fast corner, shift mode in a scene of its own
# as sign-off times it
eco_signoff_parasitics $build/routed.spef
eco_step "read buffers routed"
set pins [eco_hold_pins fast 0.05]
set_mode func
flow_constraints
read_sdc -mode shift constraints/albertite_trg.shift.sdc
define_scene shift_fast -mode shift -liberty [concat [list $cell_lib(fast)] $macro_libs(fast)]
set_mode shift
set_propagated_clock [all_clocks]
read_spef -corner shift_fast $build/routed.spef.fast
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
    foreach pin $pins {
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pin] \
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        incr index
    }
    eco_legalize $block [lmap inst [$block getInsts] {
        if {[string match eco_hold_* [$inst getName]]} {$inst getName} else continue
    }]
    global_route -end_incremental
    detailed_route -output_drc $reports/eco.drc.rpt
    route_mend eco 3
}

# Drivers near their load or slew limit, in up to three rounds, since
# each route can stretch a few nets that cross the SRAM block
for {set round 1} {$round <= 3} {incr round} {
    eco_signoff_parasitics $build/limits.spef
    eco_step "load limits, round $round"
    set resized [eco_resize_near_limits]
    puts "eco: round $round, [llength $resized] drivers near their load or slew limit"
    if {![llength $resized]} {
        break
    }
    global_route -start_incremental
    set names {}
    foreach item $resized {
        lassign $item name master db_name
        if {$master ne ""} {
            replace_cell $name $master
            lappend names $db_name
            continue
        }
        set driver [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name eco_drive_${round}_[llength $names] \
            -net_name eco_drive_net_${round}_[llength $names]
        lappend names {}
    }
    foreach inst [$block getInsts] {
        if {[string match eco_drive_${round}_* [$inst getName]]} {
            set box [[[eco_output_driver [[eco_input $inst] getNet]] getInst] getBBox]
            eco_place $inst [$box xCenter] [$box yMin]
            lappend names [$inst getName]
        }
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
eco_step "end"

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
