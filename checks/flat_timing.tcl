# Flat timing of the top with its four tiles, one mode and corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} {
    puts "pass $text"
}

# Limits of the specification
set max_insertion 4.6
set max_skew 0.6
set max_tile_insertion 1.3

puts "flat timing, $mode mode, $corner corner"
puts "netlists: $::env(TOP_NETLIST), $::env(TILE_NETLIST)"
puts "parasitics: $::env(PARASITICS)"

# Both levels' netlists; the tile is linked as a module, not as its timing model
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design albertite_trg

read_spef $::env(TOP_SPEF)
set tiles {}
foreach cell [get_cells -filter "ref_name == trg_channel" *] {
    lappend tiles [get_full_name $cell]
    read_spef -path [get_full_name $cell] $::env(TILE_SPEF)
}
if {[llength $tiles] != 4} {
    fail "[llength $tiles] tile instances linked, the floorplan has four"
}

# Every driver annotated, top and tiles alike, but for input ports and cell
# outputs that drive nothing
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no count in the parasitic annotation report: $annotation"
}
set open_ports {}
set spare_outputs {}
set missing {}
set listing 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set listing 1
    } elseif {[regexp {^Found} $line]} {
        set listing 0
    } elseif {$listing && [regexp {^ (\S+)$} $line -> driver]} {
        set port [get_ports -quiet $driver]
        if {$port ne "" && [llength [get_fanout -from $port -flat]] <= 1} {
            lappend open_ports $driver
        } elseif {[get_pins -quiet $driver] ne "" && [llength [get_fanout -from [get_pins $driver] -flat]] <= 1} {
            lappend spare_outputs $driver
        } else {
            lappend missing $driver
        }
    }
}
if {[llength $open_ports]} {
    puts "note: [llength $open_ports] input ports drive nothing and have no parasitics: [join $open_ports {, }]"
}
if {[llength $spare_outputs]} {
    set others [lsearch -all -inline -not $spare_outputs spare_*]
    puts "note: [llength $spare_outputs] cell outputs drive nothing and have no parasitics,\
        [expr {[llength $spare_outputs] - [llength $others]}] of them spare cells[expr {[llength $others] ? ", and [join $others {, }]" : ""}]"
}
if {[llength $missing] || $partial} {
    fail "parasitics: [llength $missing] drivers unannotated, such as [lindex $missing 0], $partial in part"
} else {
    pass "parasitics: every loaded driver annotated"
}

# The SDC's port budgets follow the propagated tree
set ::clock_tree_built 1
read_sdc constraints/albertite_trg.$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(OVERRIDE)] && $::env(OVERRIDE) ne ""} {
    puts "override: $::env(OVERRIDE)"
    source $::env(OVERRIDE)
}

# Setup and hold
proc report_value {command pattern} {
    with_output_to_variable text $command
    if {![regexp $pattern $text -> value]} {
        error "no figure in the output of '$command': $text"
    }
    return $value
}
set number {(-?[0-9.]+(?:e-?[0-9]+)?)}
foreach {check side} {setup max hold min} {
    set wns [report_value [list report_worst_slack -$side -digits 3] "worst slack $side $number"]
    set tns [report_value [list report_tns -$side -digits 3] "tns $side $number"]
    set text [format "%s: WNS %.3f ns, TNS %.3f ns" $check $wns $tns]
    if {$wns < 0} {
        fail $text
        report_checks -path_delay $side -group_path_count 3
    } else {
        pass $text
    }
}

# Late arrivals of each clock's rising edge at a pin, in a dict by clock
proc rise_arrivals {pin} {
    set found {}
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late] && $late ne "---"} {
            dict set found $clock $late
        }
    }
    return $found
}

# A generated clock's arrivals at its registers already count from clk's pin,
# through the divider, as the timer traces its source latency

# Registers, the SRAMs' clock pins, and what is left out: clock gates and
# clock dividers. A divider is found behind a generated clock, and in the
# test modes, which have none, by the scan settings that keep it off the
# chains as a clock source.
set dividers {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        foreach source [get_property $clock sources] {
            foreach cell [get_fanin -to $source -startpoints_only -only_cells -flat] {
                lappend dividers [get_full_name $cell]
            }
        }
    }
}
source flow/albertite_trg/scan.tcl
foreach pattern $scan_unchained {
    foreach cell [get_cells -quiet $pattern] {
        lappend dividers [get_full_name $cell]
    }
}
# Spare flops with their clock pins tied are left out; one that a metal
# change took into use has a clock and counts as a sink
set sinks {}
set left_out {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match spare_* $name] && ![llength [get_property $pin clocks]]} {
        incr spare_flops
        continue
    }
    set drives_clock [expr {$name in $dividers}]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $output clocks]]} {
            set drives_clock 1
        }
    }
    if {$drives_clock} {
        lappend left_out [get_full_name $pin]
    } else {
        lappend sinks $pin
    }
}
set srams 0
set names [lmap pin $sinks {get_full_name $pin}]
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
            incr srams
            if {[get_full_name $pin] ni $names} {
                lappend sinks $pin
            }
        }
    }
}
if {$srams != 4} {
    fail "$srams SRAM clock pins found, the design has four"
}
puts "clock sinks: [llength $sinks] register and SRAM clock pins; left out as clock gates or dividers: [llength $left_out], as tied spare flops: $spare_flops"

# Insertion from clk to every sink, by group: top, SRAMs, each tile
set insertion {}
set unparsed 0
foreach pin $sinks {
    set name [get_full_name $pin]
    set arrivals [rise_arrivals $pin]
    if {![dict size $arrivals]} {
        incr unparsed
        if {$unparsed <= 5} {
            puts "no rising clock arrival at $name"
        }
        continue
    }
    dict for {clock late} $arrivals {
        set group top
        if {[string match u_channel* $name]} {
            set group [lindex [split $name /] 0]
        } elseif {[string match */A_CLK $name]} {
            set group SRAM
        }
        dict lappend insertion $group [list $late $name $clock]
    }
}
if {$unparsed} {
    fail "$unparsed clock sinks without a rising clock arrival"
}
set all {}
set by_clock {}
dict for {group entries} $insertion {
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    puts [format "clock %-10s %5d sinks, %.3f to %.3f ns (%s to %s)" $group [llength $entries] $low $high $low_pin $high_pin]
    lappend all {*}$entries
    foreach entry $entries {
        dict lappend by_clock [lindex $entry 2] [lindex $entry 0]
    }
}
dict for {clock times} $by_clock {
    set times [lsort -real $times]
    puts [format "clock %-10s %5d sinks, %.3f to %.3f ns, skew %.3f ns" $clock [llength $times] \
        [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}
set all [lsort -real -index 0 $all]
lassign [lindex $all 0] earliest earliest_pin earliest_clock
lassign [lindex $all end] latest latest_pin latest_clock
set text [format "insertion delay %.3f ns at %s (%s), limit %.1f ns" $latest $latest_pin $latest_clock $max_insertion]
if {$latest > $max_insertion} {
    fail $text
} else {
    pass $text
}
set skew [expr {$latest - $earliest}]
set text [format "skew %.3f ns over %d sinks, from %s (%s, %.3f ns) to %s (%s, %.3f ns), limit %.1f ns" \
    $skew [llength $all] $earliest_pin $earliest_clock $earliest $latest_pin $latest_clock $latest $max_skew]
if {$skew > $max_skew} {
    fail $text
} else {
    pass $text
}

# Each tile's own insertion, from the loads of its clock pin to its registers
foreach tile $tiles {
    set entry ""
    foreach pin [get_pins -of_objects [get_nets $tile/clk]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
            continue
        }
        foreach late [dict values [rise_arrivals $pin]] {
            if {$entry eq "" || $late < $entry} {
                set entry $late
            }
        }
    }
    if {$entry eq "" || ![dict exists $insertion $tile]} {
        fail "tile $tile: no clock arrival at its clock pin or its registers"
        continue
    }
    set tile_latest [lindex [lsort -real -index 0 [dict get $insertion $tile]] end 0]
    set inside [expr {$tile_latest - $entry}]
    set text [format "tile %s insertion %.3f ns behind its clock pin, limit %.1f ns" $tile $inside $max_tile_insertion]
    if {$inside > $max_tile_insertion} {
        fail $text
    } else {
        pass $text
    }
}

if {$failures} {
    puts "flat timing $mode $corner: $failures failures"
    exit 1
}
puts "flat timing $mode $corner: pass"
