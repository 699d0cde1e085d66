# albertite_trg ECO on the routed database, for what sign-off finds there:
# setup at the slow corner and the load limits, which its extraction reads
# with 1.12 times the capacitance of the rules, so the repair keeps that in
# hand. Fill goes back once the new cells have their places.

source flow/albertite_trg/mend.tcl

remove_fillers

# Functional mode leaves out the hold of the reset pins, which are
# asynchronous there, so no repair pads them. Shift mode bypasses the
# synchronizers and times rst_n and s_axi_aresetn into their first stages'
# D inputs from the ports' mean clock arrival, and timed flat over both
# levels that hold missed by 16 ps at the fast corner. A delay cell in front
# of each first stage gives it room.
global_route -start_incremental
set index 0
foreach pin [get_pins {*reset_sync/stage1_n*/D}] {
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
        -buffer_name reset_hold_$index -net_name reset_hold_$index
    incr index
}
set_dont_touch [get_cells reset_hold_*]
puts "eco: $index delay cells before the reset synchronizers"

# The core reset's paths through the trigger's clear to the timebase ports
# bind: repair strung the second stage's trunk to the trigger's multiplexer,
# 1,000 um east, as six buffers, two of them 12 um apart, and those ports
# missed by 0.32 ns in the flow's timing (record albertite_trg-15). The trunk
# is built again as planned, a buf_16 beside the stage and one at the middle
# of each group of eight multiplexers, and only its nets are routed again.
source flow/albertite_trg/reset_trees.tcl
set block [ord::get_db_block]
set second_stage [$block findInst {u_core_reset_sync\/stage2_n$_DFF_P_}]
set trunk_net [[$second_stage findITerm Q] getNet]
set handle [open $reports/reset_trunk.txt w]
build_reset_trunk $second_stage $handle
close $handle
if {[$trunk_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$trunk_net getWire]
}

# Sign-off holds every register's clock pin to 150 ps of slew at the typical
# corner. In run albertite_trg-11 one leaf of the AXI tree, driven from the
# spine, took register-file flops beside its driver and three AXI-slave
# flops of the north strip, 300 um away across the SRAM block, on one wire
# (0.22 pF), and those three clock pins read 234 ps there (314 ps at the
# slow corner). A buffer at the far end of that wire cured the slew but
# clocked the three flops 0.19 ns late, and a scan hold path into them from
# a neighbouring leaf kept 1 ps at the fast corner. So the register clock
# pins of a leaf net that read over 0.18 ns at the slow corner (about 130 to
# 150 ps at the typical one) are grouped by place, each group within 150 um
# of its first pin, and a group more than 150 um from the leaf's driver gets
# a leaf driver of its own: a copy of that driver at the group's centre, fed
# from the net that feeds the leaf driver, so that its flops are clocked
# at the level of the tree's other leaves there.
extract_parasitics -for_timing
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set reach [expr {150.0 * $micron}]
set split 0
set register_clocks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
}
proc eco_center {block pin} {
    set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}
foreach net [get_nets -quiet clknet_leaf_*] {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
        continue
    }
    set groups {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![dict exists $register_clocks [get_full_name $pin]] || [get_property $pin slew_max] <= 0.18} {
            continue
        }
        lassign [eco_center $block $pin] x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] seed_x seed_y members
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
                lset groups $index [list $seed_x $seed_y [concat $members [list $pin]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $pin]]
        }
    }
    set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set driver_master [$driver_inst getMaster]
    set input_iterm ""
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_iterm $iterm
        }
    }
    set output_iterm [$driver_inst findITerm [get_property $driver lib_pin_name]]
    if {$input_iterm eq "" || [$input_iterm getNet] eq "NULL"} {
        continue
    }
    set feed [$input_iterm getNet]
    lassign [eco_center $block $driver] driver_x driver_y
    foreach group $groups {
        set members [lindex $group 2]
        set sx 0.0
        set sy 0.0
        foreach pin $members {
            lassign [eco_center $block $pin] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set x [expr {round($sx / [llength $members])}]
        set y [expr {round($sy / [llength $members])}]
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
            continue
        }
        if {[llength [$feed getITerms]] >= 8} {
            puts "eco: [$feed getName] drives 8 pins already; [get_full_name $net] keeps its far pins"
            continue
        }
        set leaf [odb::dbInst_create $block $driver_master clock_leaf_$split]
        $leaf setLocation [expr {$x - [$driver_master getWidth] / 2}] [expr {$y - [$driver_master getHeight] / 2}]
        $leaf setPlacementStatus PLACED
        # The net's name differs from the cell's: with both named alike,
        # sign-off's extraction left the net without parasitics
        set leaf_net [odb::dbNet_create $block clock_leaf_net_$split]
        $leaf_net setSigType CLOCK
        [$leaf findITerm [[$input_iterm getMTerm] getName]] connect $feed
        [$leaf findITerm [[$output_iterm getMTerm] getName]] connect $leaf_net
        foreach pin $members {
            set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        puts [format "eco: %s: %d clock pins over 0.18 ns moved to a new %s at (%.1f, %.1f) on %s" \
            [get_full_name $net] [llength $members] [$driver_master getName] [expr {$x / $micron}] [expr {$y / $micron}] [$feed getName]]
        incr split
    }
}
puts "eco: $split leaf drivers added"

# Shift mode gives the AXI domain clk through the test clock mux, ahead of
# the divider, so its registers are clocked about 0.2 ns earlier there than
# in functional mode. The clk copies of the settings sit behind their own
# gates and read the register file directly, and sign-off found 28 of those
# paths short of hold in shift mode at the fast corner, by up to 31 ps,
# where the flow's timing read the worst one 67 ps better. A general hold
# repair with that margin in shift mode took 2,037 buffers for 181 ends,
# most of them ports and SRAM inputs that sign-off passes. So shift mode is
# timed at the fast corner beside functional mode, and each copy whose hold
# slack there is under 0.1 ns gets a delay cell at its D input.
set_mode func
flow_constraints
read_sdc -mode shift constraints/albertite_trg.shift.sdc
define_scene shift_fast -mode shift -liberty [concat [list $cell_lib(fast)] $macro_libs(fast)]
set_mode shift
set_propagated_clock [all_clocks]

# The tester holds both resets high in shift mode, as in capture mode
# (Albertite-TRG interface, section Resets), so that the flow's shift scene
# times no path through a bypassed synchronizer and a clear arc, which
# sign-off and the clear-arc check do not time either
set_case_analysis 1 [get_ports {rst_n s_axi_aresetn}]
extract_parasitics -for_timing
set copies [get_pins -quiet {u_spine*/u_qualifier/?m??_q*/D u_spine*/u_tracker/k???_q*/D
    u_spine*/u_tracker/frac_*_q*/D u_spine*/u_tracker/timeout_q*/D}]
set padded 0
foreach pin $copies {
    if {[get_property $pin slack_min] >= 0.1} {
        continue
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
        -buffer_name copy_hold_$padded -net_name copy_hold_$padded
    incr padded
}
puts "eco: [llength $copies] settings copies, $padded delay cells where shift-mode hold was under 0.1 ns"

# Capture mode clocks the AXI domain with clk through the test clock mux,
# about 0.17 ns after the core registers whose mean arrival the tester's
# input budgets reference. Sign-off read hold at the fast corner down to
# +0.004 ns on AXI slave registers fed from the s_axi ports (run
# albertite_trg-13), where the flow's extraction read 44 ps more. So capture
# mode is timed at the fast corner too, and each AXI slave register with an
# input port in its fan-in whose hold keeps under 0.1 ns gets a delay cell
# at its D input. Those inputs keep half the AXI clock's period for setup
# in functional mode.
read_sdc -mode capture constraints/albertite_trg.capture.sdc
define_scene capture_fast -mode capture -liberty [concat [list $cell_lib(fast)] $macro_libs(fast)]
set_mode capture
set_propagated_clock [all_clocks]
extract_parasitics -for_timing
set captured 0
foreach pin [get_pins -quiet u_axi_slave/*/D] {
    if {[get_property $pin slack_min] >= 0.1} {
        continue
    }
    set ports [lsearch -all -inline [lmap start [get_fanin -to $pin -startpoints_only -flat] {
        get_property $start is_port }] 1]
    if {![llength $ports]} {
        continue
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
        -buffer_name capture_hold_$captured -net_name capture_hold_$captured
    incr captured
}
puts "eco: $captured delay cells where capture-mode hold from a port was under 0.1 ns"

# The SRAMs' data and address pins hold for 0.4 ns at the fast corner, and
# in capture mode sign-off read +0.010 ns from a record writer's write data
# register into SRAM 1's data pin (run albertite_trg-14), where functional
# mode keeps more. Each SRAM input pin fed by a register whose capture-mode
# hold keeps under 0.1 ns gets a delay cell at the pin.
set sram_padded 0
foreach pin [get_pins -quiet {u_record_ram*/u_sram/A_DIN* u_record_ram*/u_sram/A_ADDR* u_record_ram*/u_sram/A_BM*}] {
    if {[get_property $pin slack_min] >= 0.1} {
        continue
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
        -buffer_name sram_hold_$sram_padded -net_name sram_hold_$sram_padded
    incr sram_padded
}
puts "eco: $sram_padded delay cells where capture-mode hold into an SRAM was under 0.1 ns"
set_mode func
flow_constraints

global_connect
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/$stage.drc.rpt

# Sign-off's slow corner reads 1.12 times the rules' wire capacitance, and
# the fill adds 7.8% more at the top (run albertite_trg-11, make
# fill-timing); there the flow's +0.12 ns on the SRAM read paths read +0.041
# ns in sign-off and lost 77 ps more to the fill. A fill share of 0.02 keeps
# 2% of the period in hand and puts 20% more wire capacitance on the paths
# near it, so that such paths keep their slack in sign-off with the fill.
repair_routed_timing -setup_margin 0.0 -hold_margin 0.05 -fill_share 0.02 \
    -design_args {-cap_margin 15 -slew_margin 10}

# A driver that the repair leaves above 0.85 of its load or slew limit
# would break it in sign-off's extraction, which reads 1.12 times the
# capacitance (an a21oi_1 on 0.2 pF read 2.60 ns of slew there against
# 2.507 in run albertite_trg-11): it gets the next size of its footprint and
# its nets are routed again. A slew seen at a load pin counts for the net's
# driver.
extract_parasitics -for_timing
with_output_to_variable loads {report_check_types -max_capacitance -max_count 2000 -digits 4 -corner slow}
with_output_to_variable slews {report_check_types -max_slew -max_count 2000 -digits 4 -corner slow}
set resized {}
foreach line [concat [split $loads \n] [split $slews \n]] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> pin limit load] || $load <= 0.85 * $limit} {
        continue
    }
    set found [get_pins -quiet $pin]
    if {$found ne "" && [get_property $found direction] eq "input"} {
        set found [get_pins -quiet -of_objects [get_nets -quiet -of_objects $found] -filter "direction == output"]
    }
    set cell [get_cells -quiet -of_objects $found]
    if {[llength $cell] != 1} {
        continue
    }
    if {[lsearch -exact -index 0 $resized [get_full_name $cell]] >= 0} {
        continue
    }
    if {$cell eq "" || ![regexp {^(sg13g2_\w+)_(\d+)$} [get_property $cell ref_name] -> family size]} {
        continue
    }
    set larger [get_lib_cells -quiet */${family}_[expr {2 * $size}]]
    if {$larger ne ""} {
        lappend resized [list [get_full_name $cell] [get_name [lindex $larger 0]]]
    }
}
puts "eco: [llength $resized] drivers near their load or slew limit resized"
if {[llength $resized]} {
    global_route -start_incremental
    foreach item $resized {
        replace_cell {*}$item
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/$stage.drc.rpt
}

# The synchronized resets reach their clear pins through trees of 800 and
# 3,900 loads, and the few gates that take a reset as data hang at their
# ends. From release 2.1 a clear pin five buffers or more down its tree
# whose paths through its clear arc keep under 0.2 ns is tapped the same
# way: in run albertite_trg-15 a record writer's write request reached SRAM
# 2's enable through twelve buffers, six of them a chain that repair had
# made of its group's tree (-0.08 ns). Clear pins nearer their multiplexer,
# such as the trigger's, lost time on a tap's long wire. The routed repair deepens the trees: the AXI reset's AND into the
# commit pipeline's first stage sat 23 buffers down before it and 28 after,
# with 1.0 and 0.3 ns of slack, and sign-off read that path at +0.080 ns,
# 105 ps less with fill. So after the repair each such data load with under
# 1.0 ns of setup slack is taken off the tree and fed by a buffer of its
# own from the synchronizer's output. With the memory test the core reset's
# tree reached 26 buffers, and two record writer gate enables that the flow
# read at +0.75 ns and more read +0.157 and +0.25 ns at sign-off, and -0.002
# ns with fill (run albertite_trg-13), under the earlier bound of 0.5 ns.
extract_parasitics -for_timing
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set tap_root_master [[ord::get_db] findMaster sg13g2_buf_16]
set tapped 0
set roots 0
set groups {}
foreach inst [$block getInsts] {
    if {[string match *reset_sync*g_leaf*u_bypass [$inst getName]] && ![string match *settings_reset_sync* [$inst getName]]} {
        lappend groups $inst
    }
}
if {[llength $groups] != 14} {
    error "eco: [llength $groups] reset groups' multiplexers found, 14 expected"
}
puts "eco: the taps walk [llength $groups] reset groups' nets"
foreach root_driver $groups {
    set sync [lindex [split [$root_driver getName] /\\] 0]
    set root [[$root_driver findITerm X] getNet]
    set front [list $root]
    set late {}
    set depth 0
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set terminal [[$iterm getMTerm] getName]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } elseif {$terminal ni {RESET_B SET_B} && $net ne $root} {
                    set pin [get_pins -quiet "[$inst getName]/$terminal"]
                    if {$pin ne "" && [get_property $pin slack_max] < 1.0} {
                        lappend late $iterm
                    }
                } elseif {$depth >= 5} {
                    set pin [get_pins -quiet "[$inst getName]/$terminal"]
                    if {$pin ne "" && [get_property $pin slack_max] < 0.2} {
                        lappend late $iterm
                    }
                }
            }
        }
        set front $next
        incr depth
    }
    if {[llength $late] && !$tapped} {
        global_route -start_incremental
    }
    # The taps hang on buf_16 roots of seven taps each beside the group's
    # multiplexer, so that it keeps the fanout limit of 8 and the tree's own
    # loads see one pin more a root
    set box [$root_driver getBBox]
    set tap_root ""
    set on_root 0
    foreach iterm $late {
        if {$tap_root eq "" || $on_root == 7} {
            set root_inst [odb::dbInst_create $block $tap_root_master reset_tap_root_$roots]
            $root_inst setLocation [$box xMin] [$box yMin]
            $root_inst setPlacementStatus PLACED
            set tap_root [odb::dbNet_create $block reset_tap_root_net_$roots]
            [$root_inst findITerm A] connect $root
            [$root_inst findITerm X] connect $tap_root
            incr roots
            set on_root 0
        }
        set tap [odb::dbInst_create $block $tap_master reset_tap_$tapped]
        $tap setLocation [$box xMin] [$box yMin]
        $tap setPlacementStatus PLACED
        set tap_net [odb::dbNet_create $block reset_tap_net_$tapped]
        [$tap findITerm A] connect $tap_root
        incr on_root
        $iterm disconnect
        $iterm connect $tap_net
        [$tap findITerm X] connect $tap_net
        puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] fed from [$root_driver getName]"
        incr tapped
    }
}
puts "eco: $tapped reset data loads fed from their synchronizers through $roots roots"
if {$tapped} {
    global_connect
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/$stage.drc.rpt
}

# The reset trees end in chains of buf_1 and buf_2 repair buffers with up
# to eight loads each. In run albertite_trg-13 the recovery paths to
# channel 1's deskew entries kept +0.22 ns at sign-off, and the fill's
# wire capacitance took 0.24 ns of it on those weak stages. Every buf_1 and
# buf_2 between a synchronizer and a clear pin with under 1.0 ns of
# recovery slack in the flow's timing becomes a buf_4.
extract_parasitics -for_timing
set weak {}
foreach pin [all_registers -async_pins] {
    if {[get_property $pin slack_max] >= 1.0} {
        continue
    }
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_buf_* $master]} {
            break
        }
        if {$master in {sg13g2_buf_1 sg13g2_buf_2} && [$driver getName] ni $weak} {
            lappend weak [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}
puts "eco: [llength $weak] reset tree buffers on recovery paths under 1.0 ns made buf_4"
if {[llength $weak]} {
    global_route -start_incremental
    foreach name $weak {
        replace_cell $name sg13g2_buf_4
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/$stage.drc.rpt
}

# A marker that the router leaves behind (one TopMetal1 spacing marker on a
# rerouted net in run albertite_trg-11) goes by routing its nets again
route_mend $stage

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies $supply_nets
route_check $stage
