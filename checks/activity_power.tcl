# Power and supply current of the top with its tiles from simulated activity

package require json

set failures 0

set supply $::env(SUPPLY)
set period $::env(PERIOD)

# The report is written under a temporary name and renamed once complete
set out [open $::env(OUT).partial w]
proc line {text} {
    global out
    puts $text
    puts $out $text
}
proc fail {text} {
    global failures
    line "FAIL $text"
    incr failures
}
proc pass {text} {
    line "pass $text"
}
proc finish {} {
    global failures out
    close $out
    file rename -force $::env(OUT).partial $::env(OUT)
    if {$failures} {
        puts "power $::env(CASE): $failures failures"
        exit 1
    }
    puts "power $::env(CASE): pass"
}

line "power of $::env(CASE), $::env(MODE) mode, typical corner ($supply V)"
line "activity: $::env(VCD), scope $::env(SCOPE)"
line "netlists: $::env(TOP_NETLIST), $::env(TILE_NETLIST)"
line "parasitics: $::env(TOP_SPEF), $::env(TILE_SPEF) ($::env(PARASITICS))"

# Both levels' netlists; the tiles are linked as modules, so that their own
# cells take the file's activity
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

# Every loaded driver annotated, top and tiles alike. A driver whose fanout
# is itself alone, an unused input port or a spare cell's output, has no
# net to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no count in the parasitic annotation report: $annotation"
}
set missing 0
set unloaded 0
set listing 0
foreach text [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $text]} {
        set listing 1
    } elseif {[regexp {^Found} $text]} {
        set listing 0
    } elseif {$listing && [regexp {^ (\S+)$} $text -> driver]} {
        set object [get_ports -quiet $driver]
        if {$object eq ""} {
            set object [get_pins -quiet $driver]
        }
        if {$object ne "" && [llength [get_fanout -from $object -flat]] <= 1} {
            incr unloaded
        } else {
            incr missing
        }
    }
}
if {$missing || $partial} {
    fail "parasitics: $missing loaded drivers unannotated, $partial in part"
} else {
    pass "parasitics: every loaded driver annotated ($unloaded drivers without a load)"
}

set ::clock_tree_built 1
read_sdc constraints/albertite_trg.$::env(MODE).sdc
set_propagated_clock [all_clocks]

# Activity. A file whose scope names none of the design's pins leaves every
# pin at the timer's default activity, which gives a figure, so the counts
# must be read.
proc read_activity {file} {
    with_output_to_variable text [list read_vcd -scope $::env(SCOPE) $file]
    if {![regexp {Annotated (\d+) pin activities} $text -> count]} {
        error "no annotation count in the output of read_vcd: $text"
    }
    set warnings [regexp -all -inline -line {^Warning.*} $text]
    foreach warning [lsort -unique $warnings] {
        fail "read_vcd $file: $warning"
    }
    return $count
}
set annotated [read_activity $::env(VCD)]
with_output_to_variable text {report_activity_annotation}
if {![regexp -line {^unannotated\s+(\d+)} $text -> left]} {
    error "no counts in the activity annotation report: $text"
}
if {![regexp -line {^vcd\s+(\d+)} $text -> from_file]} {
    set from_file 0
}
set share [expr {$from_file + $left ? 100.0 * $from_file / ($from_file + $left) : 0.0}]
set text [format "activity: %d pins annotated from the file, %d left unannotated (%.1f%%, at least %.0f%%)" \
    $from_file $left $share $::env(MIN_ANNOTATED)]
if {$annotated == 0 || $share < $::env(MIN_ANNOTATED)} {
    fail $text
} else {
    pass $text
}
if {$failures} {
    finish
}

# Parts of the macro by instance: tiles, SRAMs, the top's clock tree and
# the rest of the top's cells by class
proc part_of {name cell} {
    if {[string match RM_IHPSG13* $cell]} {
        return "SRAMs"
    }
    set level top
    if {[regexp {^(u_channel\d+)/(.*)$} $name -> tile name]} {
        set level tiles
    }
    if {[regexp {^(clkbuf_|clock_leaf_)} $name]} {
        return "$level, clock tree buffers"
    } elseif {[regexp {^sg13g2_s?lgcp} $cell]} {
        return "$level, clock gates"
    } elseif {[regexp {^sg13g2_s?df} $cell]} {
        return "$level, flip-flops"
    }
    return "$level, other cells"
}
set parts {
    "top, clock tree buffers" "top, clock gates" "top, flip-flops" "top, other cells"
    "tiles, clock tree buffers" "tiles, clock gates" "tiles, flip-flops" "tiles, other cells"
    "SRAMs"
}
set scene [sta::cmd_scene]
foreach part $parts {
    dict set power $part {0.0 0.0 0.0 0.0}
    dict set cells $part 0
}
set by_tile {}
set instances {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[regexp {^sg13g2_(fill|decap)} $cell]} {
        continue
    }
    set name [get_full_name $inst]
    set part [part_of $name $cell]
    set values [sta::instance_power $inst $scene]
    dict set power $part [lmap sum [dict get $power $part] value $values {expr {$sum + $value}}]
    dict incr cells $part
    if {[regexp {^(u_channel\d+)/} $name -> tile]} {
        if {![dict exists $by_tile $tile]} {
            dict set by_tile $tile 0.0
        }
        dict set by_tile $tile [expr {[dict get $by_tile $tile] + [lindex $values 3]}]
    }
    lappend instances [list $inst $part [lindex $values 3] [lindex $values 2]]
}

set total {0.0 0.0 0.0 0.0}
line ""
line [format "%-26s %7s %10s %10s %10s %10s %10s" part cells "internal" "switching" "leakage" "total mW" "current mA"]
foreach part $parts {
    lassign [dict get $power $part] internal switching leakage sum
    set total [lmap all $total value [dict get $power $part] {expr {$all + $value}}]
    line [format "%-26s %7d %10.3f %10.3f %10.4f %10.3f %10.3f" $part [dict get $cells $part] \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}] \
        [expr {$sum / $supply * 1e3}]]
}
lassign $total internal switching leakage sum
line [format "%-26s %7s %10.3f %10.3f %10.4f %10.3f %10.3f" total "" [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}] [expr {$sum / $supply * 1e3}]]
line ""
dict for {tile value} $by_tile {
    line [format "tile %s: %.3f mW, %.3f mA" $tile [expr {$value * 1e3}] [expr {$value / $supply * 1e3}]]
}

# The timer's own groups, which must add up to the same total
set groups [sta::design_power $scene]
set design_total [lindex $groups 3]
set text [format "the timer's total %.3f mW against %.3f mW over the instances" [expr {$design_total * 1e3}] [expr {$sum * 1e3}]]
if {$sum <= 0 || abs($design_total - $sum) > 1e-3 * $sum} {
    fail $text
} else {
    pass $text
}
set index 4
set group_text {}
foreach group {sequential combinational clock macro} {
    lappend group_text [format "%s %.3f" $group [expr {[lindex $groups [expr {$index + 3}]] * 1e3}]]
    incr index 4
}
line "the timer's groups, mW: [join $group_text {, }]"

# Energy of one cycle and its average current
set energy [expr {$sum * $period * 1e-9}]
line [format "one %.3f ns cycle: %.1f pJ, %.3f mA on average" $period [expr {$energy * 1e12}] [expr {$sum / $supply * 1e3}]]

# Each cycle on its own, from files of one cycle each
if {[info exists ::env(CYCLE_VCDS)] && $::env(CYCLE_VCDS) ne ""} {
    set cycle_power {}
    foreach file $::env(CYCLE_VCDS) {
        if {[read_activity $file] != $annotated} {
            fail "$file annotates another set of pins than $::env(VCD)"
        }
        lappend cycle_power [lindex [sta::design_power $scene] 3]
    }
    set sorted [lsort -real $cycle_power]
    set mean [expr {[tcl::mathop::+ {*}$cycle_power] / [llength $cycle_power]}]
    set highest [lsearch -real -exact $cycle_power [lindex $sorted end]]
    line [format "cycle by cycle, %d cycles: %.3f to %.3f mW, mean %.3f mW; highest cycle %d, %.3f mA, %.1f%% above the mean" \
        [llength $cycle_power] [expr {[lindex $sorted 0] * 1e3}] [expr {[lindex $sorted end] * 1e3}] \
        [expr {$mean * 1e3}] $highest [expr {[lindex $sorted end] / $supply * 1e3}] \
        [expr {100.0 * ([lindex $sorted end] / $mean - 1)}]]
    line "cycle power, mW: [join [lmap value $cycle_power {format %.3f [expr {$value * 1e3}]}] { }]"
    # Put the whole window's activity back for the profile below
    read_activity $::env(VCD)
}

# Current within the cycle, estimated: each instance's energy is spread
# evenly between the earliest and the latest arrival at its output, and a
# clock tree buffer's or clock gate's energy half at each clock edge. The
# simulation has no delays, so this is the timer's placement of the
# switching, not a measurement.
set bin $::env(PROFILE_BIN)
set bins [expr {int(ceil($period / $bin))}]
set profile [lrepeat $bins 0.0]
proc arrivals {pin} {
    set times {}
    foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e10} {
            lappend times $value
        }
    }
    return $times
}
proc deposit {from to energy} {
    upvar profile profile
    global bin bins period
    set span [expr {max($to - $from, 0.0)}]
    set from [expr {$from - floor($from / $period) * $period}]
    set first [expr {int(floor($from / $bin))}]
    set last [expr {int(floor(($from + $span) / $bin))}]
    set count [expr {$last - $first + 1}]
    for {set index $first} {$index <= $last} {incr index} {
        set slot [expr {$index % $bins}]
        lset profile $slot [expr {[lindex $profile $slot] + $energy / $count}]
    }
}
set placed 0.0
set unplaced 0.0
set leakage_all 0.0
foreach entry $instances {
    lassign $entry inst part instance_total instance_leakage
    set dynamic [expr {($instance_total - $instance_leakage) * $period * 1e-9}]
    set leakage_all [expr {$leakage_all + $instance_leakage}]
    if {$dynamic <= 0} {
        continue
    }
    set times {}
    set clock_pins {}
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        lappend times {*}[arrivals $pin]
    }
    if {$part eq "SRAMs"} {
        set clock [arrivals [get_pins -of_objects $inst -filter "lib_pin_name == A_CLK"]]
        if {[llength $clock] && [llength $times]} {
            deposit [tcl::mathfunc::min {*}$clock] [tcl::mathfunc::max {*}$times] $dynamic
            set placed [expr {$placed + $dynamic}]
        } else {
            set unplaced [expr {$unplaced + $dynamic}]
        }
        continue
    }
    if {![llength $times]} {
        set unplaced [expr {$unplaced + $dynamic}]
        continue
    }
    if {[string match "*clock tree*" $part] || [string match "*clock gates*" $part]} {
        set pin [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
        foreach property {arrival_max_rise arrival_max_fall} {
            set value [get_property $pin $property]
            if {[string is double -strict $value] && abs($value) < 1e10} {
                deposit $value $value [expr {$dynamic / 2}]
            } else {
                set unplaced [expr {$unplaced + $dynamic / 2}]
            }
        }
    } else {
        deposit [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $dynamic
    }
    set placed [expr {$placed + $dynamic}]
}
set peak 0.0
set peak_at 0
set index 0
foreach energy $profile {
    if {$energy > $peak} {
        set peak $energy
        set peak_at $index
    }
    incr index
}
set leakage_current [expr {$leakage_all / $supply}]
set peak_current [expr {$peak / $bin * 1e9 / $supply + $leakage_current}]
set wide 10
set wide_peak 0.0
for {set start 0} {$start < $bins} {incr start} {
    set energy 0.0
    for {set offset 0} {$offset < $wide} {incr offset} {
        set energy [expr {$energy + [lindex $profile [expr {($start + $offset) % $bins}]]}]
    }
    set wide_peak [expr {max($wide_peak, $energy)}]
}
set share [expr {$placed + $unplaced > 0 ? 100.0 * $placed / ($placed + $unplaced) : 0.0}]
line [format "current profile estimate, %.2f ns bins: peak %.1f mA at %.2f ns after the clk edge at the pin; %.1f mA over the highest %.2f ns; %.1f%% of the energy placed" \
    $bin [expr {$peak_current * 1e3}] [expr {$peak_at * $bin}] \
    [expr {($wide_peak / ($wide * $bin) * 1e9 / $supply + $leakage_current) * 1e3}] [expr {$wide * $bin}] $share]
set profile_file [open $::env(OUT).profile w]
puts $profile_file "time_ns\tcurrent_mA"
set index 0
foreach energy $profile {
    puts $profile_file [format "%.2f\t%.3f" [expr {$index * $bin}] [expr {($energy / $bin * 1e9 / $supply + $leakage_current) * 1e3}]]
    incr index
}
close $profile_file

# The workload's figure from sign-off's power check
if {[info exists ::env(WORKLOAD_REPORT)] && $::env(WORKLOAD_REPORT) ne ""} {
    set handle [open $::env(WORKLOAD_REPORT)]
    set report [json::json2dict [read $handle]]
    close $handle
    set workload [dict get $report figures power_mw]
    set workload_period [dict get $report figures period_ns]
    line [format "workload (sign-off's power check, %s): %.2f mW, %.2f mA at %.3f ns; this case %.2f times that current" \
        $::env(WORKLOAD_REPORT) $workload [expr {$workload / $supply}] $workload_period [expr {$sum * 1e3 / $workload}]]
}

finish
