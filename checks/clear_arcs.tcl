# Paths through clear and preset arcs of the top with its tiles, one corner a session

set corner $::env(CORNER)
set check [dict get {slow setup fast hold} $corner]
set side [dict get {setup max hold min} $check]
set out $::env(OUT)
set session_start [clock seconds]
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} {
    puts "pass $text"
}

# Reset synchronizers; each one's second stage may be kept in several copies
set synchronizers {u_core_reset_sync u_axi_reset_sync}

# Control state, which the don't-care class must never take. Patterns are
# matched against register instances, output ports and macro input pins.
set control {
    u_axi_slave/state_q*
    *s_axi_*valid*
    *ready_q*
    u_axi_slave/blocked_q*
    u_axi_slave/record_read_q*
    u_axi_slave/commit_start*
    u_axi_slave/mbist_start*
    u_axi_slave/commit_wait_q*
    u_axi_slave/read_waiting_q*
    *record_pointer*
    *write_address_q*
    *write_q*
    *register_write*
    */A_MEN
    */A_WEN
    */A_REN
    */A_BIST_*
    u_mbist/*
    u_trigger/state_q*
    u_trigger/arm_*
    u_trigger/triggered_q*
    u_trigger/trig_strobe*
    trig_strobe
}
# The memory test's result data, loaded only with a failure and read by the
# host, and the bit counts that feed it. Its fail flags stay control state:
# each one closes its result gate.
set control_exceptions {
    u_mbist/fail_address*
    u_mbist/fail_bits*
    u_mbist/fail_element*
    u_mbist/fail_background*
    u_mbist/low_count_q*
    u_mbist/high_count_q*
}

puts "clear arcs, $corner corner, $check"
puts "netlists: $::env(TOP_NETLIST), $::env(TILE_NETLIST)"
puts "parasitics: $::env(TOP_SPEF), $::env(TILE_SPEF)"
puts "note: this check stands in for what sign-off does not time, the clear and preset arcs to Q.\
    Paths that end at a clear or preset pin are recovery and removal checks, which sign-off times, and are left out."

# Don't-care endpoints: a pattern and the interface section that defines it
set interface_sections {}
set handle [open $::env(INTERFACE)]
set previous ""
foreach line [split [read $handle] \n] {
    if {[regexp {^([=~^-])\1{2,}$} $line] && $previous ne ""} {
        lappend interface_sections [string trim $previous]
    }
    set previous $line
}
close $handle
set dont_care {}
set handle [open $::env(DATA)]
set number 0
foreach line [split [read $handle] \n] {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    set strict {}
    if {[regexp {^(.*?)\s*\|\s*not through\s+(\S.*?)\s*$} $line -> line strict_list]} {
        set strict [split [regsub -all {\s+} $strict_list " "] " "]
    }
    if {![regexp {^(\S+)\s+(\S.*?)\s*$} $line -> pattern section]} {
        fail "$::env(DATA):$number: unparsed line: $line"
    } elseif {$section ni $interface_sections} {
        fail "$::env(DATA):$number: '$section' is no section of the interface"
    } else {
        lappend dont_care [list $pattern $section $number $strict]
    }
}
close $handle
puts "don't-care patterns: [llength $dont_care] from $::env(DATA)"

# Both levels' netlists; the tile is linked as a module, not as its timing model
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design albertite_trg

read_spef $::env(TOP_SPEF)
set tiles 0
foreach cell [get_cells -filter "ref_name == trg_channel" *] {
    read_spef -path [get_full_name $cell] $::env(TILE_SPEF)
    incr tiles
}
if {$tiles != 4} {
    fail "$tiles tile instances linked, the floorplan has four"
}

# Every driver annotated, but for input ports and cell outputs that drive nothing
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no count in the parasitic annotation report: $annotation"
    set partial 0
}
set idle 0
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
            incr idle
        } elseif {[get_pins -quiet $driver] ne "" && [llength [get_fanout -from [get_pins $driver] -flat]] <= 1} {
            incr idle
        } else {
            lappend missing $driver
        }
    } elseif {$listing && [string trim $line] ne ""} {
        fail "unparsed line in the parasitic annotation report: $line"
    }
}
if {[llength $missing] || $partial} {
    fail "parasitics: [llength $missing] drivers unannotated, such as [lindex $missing 0], $partial in part"
} else {
    pass "parasitics: every loaded driver annotated ($idle ports and outputs that drive nothing left out)"
}

set ::clock_tree_built 1
read_sdc constraints/albertite_trg.func.sdc
set_propagated_clock [all_clocks]

# Sign-off's analysis settings, with the clear and preset arcs timed
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set sta_preset_clear_arcs_enabled 1

# Second stages of the synchronizers, in both naming forms (stage2_n and
# stage2_n[k])
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] $cell
}
set stage2 {}
set stage2_of {}
set sync_of {}
foreach name [dict keys $registers] {
    if {[regexp {^(.*)/stage2_n(\[[0-9]+\])?(\$\S*)?$} $name -> sync] && $sync in $synchronizers} {
        lappend stage2 [dict get $registers $name]
        dict lappend stage2_of $sync [dict get $registers $name]
        dict set sync_of $name $sync
    }
}
foreach sync $synchronizers {
    if {![dict exists $stage2_of $sync]} {
        fail "no second stage of $sync found"
    } else {
        puts "synchronizer $sync: [llength [dict get $stage2_of $sync]] second-stage registers"
    }
}

# Domain of each clear and preset pin, from its fan-in in the functional
# mode: a synchronizer where buffers, inverters and the synchronizer's own
# bypass mux alone lie between its second stage and the pin, tied where no
# register or port drives it, else other
set domain_of_net {}
set domain {}
set register_domains {}
set fed_by {}
set net_of {}
set async_pins [all_registers -async_pins]
foreach pin $async_pins {
    set name [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    set key [expr {$net eq "" ? $name : [get_full_name $net]}]
    if {![dict exists $domain_of_net $key]} {
        set own [get_full_name [get_cells -of_objects $pin]]
        set sources {}
        foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
            set start_name [get_full_name $start]
            if {$start_name eq $name} {
                continue
            }
            set cell [get_cells -quiet -of_objects $start]
            set cell_name [expr {$cell eq "" ? "" : [get_full_name $cell]}]
            if {[dict exists $sync_of $cell_name]} {
                lappend sources [dict get $sync_of $cell_name]
            } else {
                lappend sources other
                dict lappend fed_by $key $cell_name
            }
        }
        set sources [lsort -unique $sources]
        if {![llength $sources]} {
            set result tied
        } elseif {[llength $sources] > 1 || $sources eq "other"} {
            set result other
        } else {
            set result $sources
            foreach cell [get_fanin -to $pin -only_cells -flat -trace_arcs enabled] {
                set cell_name [get_full_name $cell]
                if {$cell_name eq $own || [dict exists $sync_of $cell_name] || [string match $sources/* $cell_name]} {
                    continue
                }
                set library_cell [get_lib_cells -of_objects $cell]
                if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
                    set result other
                    break
                }
            }
        }
        dict set domain_of_net $key $result
    }
    set pin_domain [dict get $domain_of_net $key]
    dict set domain $name $pin_domain
    dict set net_of $name $key
    if {$pin_domain ne "tied"} {
        dict lappend register_domains [get_full_name [get_cells -of_objects $pin]] $pin_domain
    }
}

# The arcs timed, listed in full in the report folder
set timed {}
set other_pins {}
set handle [open $out/$corner.arcs.tsv.partial w]
puts $handle "pin\tcell\tdomain"
foreach pin $async_pins {
    set name [get_full_name $pin]
    set pin_domain [dict get $domain $name]
    if {$pin_domain eq "tied"} {
        continue
    }
    lappend timed $pin
    if {$pin_domain eq "other" && [dict exists $fed_by [dict get $net_of $name]]} {
        foreach cell_name [dict get $fed_by [dict get $net_of $name]] {
            if {[dict exists $register_domains $cell_name]} {
                lappend other_pins $pin
                break
            }
        }
    }
    set cell [get_cells -of_objects $pin]
    puts $handle "$name\t[get_property $cell ref_name]/[get_property $pin lib_pin_name]\t$pin_domain"
}
puts $handle "# end [llength $timed] pins"
close $handle
puts "clear and preset pins: [llength $async_pins], of which [expr {[llength $async_pins] - [llength $timed]}] tied,\
    [llength $timed] timed, [llength $other_pins] behind another register's clear arc"
if {![llength $timed]} {
    fail "no clear or preset pin driven from a synchronizer"
}

# Endpoint's name for the patterns: a register by its instance, a port by
# itself, a macro pin in full
set sram_cells {}
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *] {
    dict set sram_cells [get_full_name $cell] 1
}
set output_ports {}
foreach port [all_outputs] {
    dict set output_ports [get_full_name $port] 1
}
proc endpoint_object {pin} {
    global registers sram_cells output_ports
    set name [get_full_name $pin]
    if {[dict exists $output_ports $name]} {
        return [list port $name ""]
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $sram_cells $cell]} {
        return [list macro $name ""]
    }
    if {[dict exists $registers $cell]} {
        return [list register $cell $cell]
    }
    return [list cell $name ""]
}

# Don't-care patterns never on control state, checked against every register,
# output port and macro input pin of the design
set objects [concat [dict keys $registers] [dict keys $output_ports]]
foreach cell [dict keys $sram_cells] {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
        lappend objects [get_full_name $pin]
    }
}
proc is_control {name} {
    global control control_exceptions
    foreach pattern $control_exceptions {
        if {[string match $pattern $name]} {
            return ""
        }
    }
    foreach pattern $control {
        if {[string match $pattern $name]} {
            return $pattern
        }
    }
    return ""
}
foreach entry $dont_care {
    lassign $entry pattern section number
    set matched [lsearch -all -inline -glob $objects $pattern]
    set on_control {}
    foreach name $matched {
        set rule [is_control $name]
        if {$rule ne ""} {
            lappend on_control "$name ($rule)"
        }
    }
    if {[llength $on_control]} {
        fail "don't-care pattern $pattern ($::env(DATA):$number) takes control state: [join [lrange $on_control 0 4] {, }][expr {[llength $on_control] > 5 ? ", and [expr {[llength $on_control] - 5}] more" : ""}]"
    } elseif {![llength $matched]} {
        fail "don't-care pattern $pattern ($::env(DATA):$number) matches nothing"
    }
}

# One worst path to each endpoint from each synchronizer's second stages
# through the timed pins, so that a path of the same reset never hides one of
# the other. The worst path to a clear pin may be its own recovery path and
# hide a path through another register's clear arc, so each clear pin that
# such a register drives gets a search of its own.
set timed_names {}
foreach pin $timed {
    dict set timed_names [get_full_name $pin] 1
}
set rows {}
set recovery 0
proc collect {path_ends {strict 0}} {
    global timed_names rows recovery
    foreach path_end $path_ends {
        set endpoint [get_property $path_end endpoint]
        set clear ""
        foreach point [lrange [get_property $path_end points] 0 end-1] {
            set pin [get_property $point pin]
            if {[dict exists $timed_names [get_full_name $pin]]} {
                set clear $pin
                break
            }
        }
        if {$clear eq ""} {
            incr recovery
            continue
        }
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            set slack unconstrained
        }
        set start_cell [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
        lappend rows [list [get_full_name $endpoint] $endpoint $slack $start_cell [get_full_name $clear] $clear $strict]
    }
}
set start_time [clock seconds]
foreach sync [dict keys $stage2_of] {
    set launch [dict get $stage2_of $sync]
    collect [find_timing_paths -from $launch -through $timed -path_delay $side -unconstrained \
        -group_path_count 10000000 -endpoint_path_count 1]
    foreach pin $other_pins {
        set others [lsearch -all -inline -not -exact $timed $pin]
        collect [find_timing_paths -from $launch -through $others -to $pin -path_delay $side \
            -unconstrained -group_path_count 1 -endpoint_path_count 1]
    }
}
# An entry's 'not through' registers keep their paths to its endpoints out
# of class (c): the interface defines those bits at that edge, so each such
# path gets a search of its own and must be met or of the same reset
set strict_searches 0
foreach entry $dont_care {
    lassign $entry pattern section number strict
    if {![llength $strict]} {
        continue
    }
    set through {}
    foreach pin $timed {
        set cell [get_full_name [get_cells -of_objects $pin]]
        foreach register $strict {
            if {[string match $register $cell]} {
                lappend through $pin
                break
            }
        }
    }
    set ends {}
    foreach cell [get_cells -quiet $pattern] {
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $input lib_pin_name] ni {CLK RESET_B SET_B}} {
                lappend ends $input
            }
        }
    }
    if {![llength $through] || ![llength $ends]} {
        fail "don't-care pattern $pattern ($::env(DATA):$number): its 'not through' registers [join $strict { }] have [llength $through] clear pins and it has [llength $ends] data pins"
        continue
    }
    foreach sync [dict keys $stage2_of] {
        set launch [dict get $stage2_of $sync]
        collect [find_timing_paths -from $launch -through $through -to $ends -path_delay $side \
            -unconstrained -group_path_count 10000000 -endpoint_path_count 1] 1
        incr strict_searches
    }
    puts "don't-care pattern $pattern: [llength $through] clear pins of [join $strict { }] searched apart, to [llength $ends] data pins"
}
puts [format "paths: %d through clear arcs, %d recovery or removal paths left to sign-off, %d searches of their own, %d s" \
    [llength $rows] $recovery [expr {[llength $other_pins] * [llength $synchronizers]}] [expr {[clock seconds] - $start_time}]]
if {![llength $rows]} {
    fail "no path through a clear or preset arc"
}

# Classes: (a) a register cleared by the startpoint's synchronizer, (b) met
# as a one-cycle path, (c) named don't-care in the interface, or none
proc register_domain {cell_name} {
    global register_domains
    if {![dict exists $register_domains $cell_name]} {
        return none
    }
    set found [lsort -unique [dict get $register_domains $cell_name]]
    return [expr {[llength $found] > 1 ? "other" : $found}]
}
# A clock gate's enable counts with the registers that the gate clocks: if
# every register behind it clears on the same reset, an enable that settles
# late at that edge reaches only registers that the clear pins hold, which
# is class (a). The registers behind a gate are the clock pins that its
# output reaches through the clock tree, and a gate behind it counts with
# its own registers.
set clock_gate_cells {sg13g2_lgcp_* sg13g2_slgcp_*}
set gate_domains {}
proc gate_domain {cell} {
    global gate_domains
    set name [get_full_name $cell]
    if {[dict exists $gate_domains $name]} {
        return [dict get $gate_domains $name]
    }
    set found {}
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set sinks [get_fanout -from $outputs -endpoints_only -flat]
    if {![llength $sinks]} {
        set found none
    }
    foreach sink $sinks {
        set sink_cell [get_full_name [get_cells -of_objects $sink]]
        if {[get_property $sink lib_pin_name] ne "CLK"} {
            lappend found none
        } else {
            lappend found [register_domain $sink_cell]
        }
    }
    set found [lsort -unique $found]
    set domain [expr {[llength $found] == 1 ? $found : "other"}]
    dict set gate_domains $name $domain
    return $domain
}
set table {}
foreach row $rows {
    lassign $row endpoint_name endpoint slack start_cell clear_name clear strict
    lassign [endpoint_object $endpoint] kind object register
    set start_domain [dict get $sync_of $start_cell]
    set end_domain [expr {$kind eq "register" ? [register_domain $register] : "-"}]
    set ref [get_property [get_cells -of_objects $endpoint] ref_name]
    if {$kind eq "cell" && [llength [lmap pattern $clock_gate_cells { if {[string match $pattern $ref]} { set pattern } else continue }]]} {
        set kind "clock gate"
        set end_domain [gate_domain [get_cells -of_objects $endpoint]]
    }
    set matched -
    if {$kind in {register "clock gate"} && $end_domain eq $start_domain} {
        set class a
    } elseif {$slack ne "unconstrained" && $slack >= 0} {
        set class b
    } else {
        set class none
        foreach entry [expr {$strict ? {} : $dont_care}] {
            lassign $entry pattern section
            if {[string match $pattern $object]} {
                set class c
                set matched "$pattern ($section)"
                break
            }
        }
    }
    lappend table [list $class $slack $endpoint_name $kind $end_domain $start_cell $start_domain $clear_name $matched $endpoint $clear]
}

set handle [open $out/$corner.endpoints.tsv.partial w]
puts $handle "class\tslack\tendpoint\tkind\tendpoint_domain\tstartpoint\tstart_domain\tclear_pin\tdont_care"
foreach row $table {
    lassign $row class slack endpoint_name kind end_domain start_cell start_domain clear_name matched
    if {$slack ne "unconstrained"} {
        set slack [format %.4f $slack]
    }
    puts $handle [join [list $class $slack $endpoint_name $kind $end_domain $start_cell $start_domain $clear_name $matched] \t]
}
puts $handle "# end [llength $table] endpoints, $check"
close $handle

# Worst three paths of each class in full, in one search a class. Each
# endpoint's worst path through the three clear pins is the one in the table.
proc slack_key {slack} {
    expr {$slack eq "unconstrained" ? 1e9 : $slack}
}
foreach class {a b c none} {
    set members [lsearch -all -inline -index 0 -exact $table $class]
    set members [lsort -real -index 0 [lmap row $members {list [slack_key [lindex $row 1]] $row}]]
    set worst [lmap entry [lrange $members 0 2] {lindex $entry 1}]
    set handle [open $out/$corner.worst_$class.rpt w]
    puts $handle "Worst paths of class $class through clear and preset arcs, $corner corner, $check: [llength $members] paths"
    if {[llength $worst]} {
        with_output_to_variable text [list report_checks -from $stage2 -through [lmap row $worst {lindex $row 10}] \
            -to [lmap row $worst {lindex $row 9}] -path_delay $side -unconstrained -group_path_count 3 -endpoint_path_count 1 \
            -sort_by_slack -format full_clock_expanded -fields {slew cap input_pin} -digits 3]
        foreach row $worst {
            set endpoint_name [lindex $row 2]
            if {[string first " $endpoint_name " $text] < 0} {
                fail "no full report of the path to $endpoint_name"
            }
        }
        puts $handle "\n$text"
    }
    close $handle
}

file rename -force $out/$corner.arcs.tsv.partial $out/$corner.arcs.tsv
file rename -force $out/$corner.endpoints.tsv.partial $out/$corner.endpoints.tsv
set elapsed [expr {[clock seconds] - $session_start}]
if {$failures} {
    puts "clear arcs $corner: $failures failures, $elapsed s"
    exit 1
}
puts "clear arcs $corner: tables written, $elapsed s"
