# Hand-off files against the top netlist's ports

set folder $::env(HANDOFF)
set top $::env(TOP)
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Every file there and not empty
proc present {name} {
    global folder
    return [expr {[file exists $folder/$name] && [file size $folder/$name] > 0}]
}
foreach name $::env(FILES) {
    if {![file exists $folder/$name]} {
        fail "$name missing"
    } elseif {![present $name]} {
        fail "$name empty"
    }
}

# Ports of the top netlist, one entry a bit
set ports [dict create]
if {[present $top.v]} {
    set handle [open $folder/$top.v]
    set inside 0
    while {[gets $handle line] >= 0} {
        if {[regexp "^\\s*module\\s+$top\\M" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*endmodule} $line]} {
            break
        } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*([^;]+);} $line -> direction range msb lsb names]} {
            foreach name [split [string map {" " ""} $names] ,] {
                if {$range eq ""} {
                    dict set ports $name $direction
                    continue
                }
                set step [expr {$msb >= $lsb ? -1 : 1}]
                for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        }
    }
    close $handle
}
if {![dict size $ports]} {
    fail "$top.v: no ports of module $top"
}
puts "netlist: [dict size $ports] ports of $top"

# Compare a view's pins (a dict of name and direction) with the ports
proc compare_pins {view pins} {
    global ports
    set missing {}
    set turned {}
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            lappend missing $name
        } elseif {[dict get $pins $name] ne $direction} {
            lappend turned "$name [dict get $pins $name]"
        }
    }
    set extra {}
    dict for {name direction} $pins {
        if {![dict exists $ports $name]} {
            lappend extra $name
        }
    }
    if {[llength $missing]} {
        fail "$view: [llength $missing] of [dict size $ports] ports missing, such as [lindex $missing 0]"
    }
    if {[llength $turned]} {
        fail "$view: [llength $turned] of [dict size $ports] ports with another direction, such as [lindex $turned 0]"
    }
    if {[llength $extra]} {
        fail "$view: [llength $extra] extra pins, such as [lindex $extra 0]"
    }
    if {![llength $missing] && ![llength $turned] && ![llength $extra]} {
        puts "pass $view: [dict size $pins] pins, names and directions of the ports"
    }
}

# Area of the box from the origin to width and height that no rectangle
# covers, in database units, strip by strip across x
proc open_area {boxes width height} {
    set edges [list 0 $width]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend edges [expr {max(0, min($width, $x0))}] [expr {max(0, min($width, $x1))}]
    }
    set edges [lsort -integer -unique $edges]
    set open 0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set reached 0
        set covered 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            set y0 [expr {max($y0, $reached)}]
            set y1 [expr {min($y1, $height)}]
            if {$y1 > $y0} {
                incr covered [expr {$y1 - $y0}]
                set reached $y1
            }
        }
        incr open [expr {($right - $left) * ($height - $covered)}]
    }
    return $open
}

# Abstract: signal pins, supply pins on TopMetal2 (the chip grid's straps
# over the macro, each across the whole outline) and obstructions up to
# TopMetal1, none on TopMetal2
read_lef $::env(TECH_LEF)
if {[present $top.lef] && ![catch {read_lef $folder/$top.lef} message]} {
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        fail "$top.lef: no macro $top"
    } else {
        set pins [dict create]
        set supplies {}
        set strap_count [dict create]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supplies [$mterm getName]
                # The die, and with it each strap, starts 0.24 um east of the
                # abstract's origin
                set west [expr {round(0.24 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
                # A strap is a shape across the outline; the grid generator's
                # shorter pieces at a strap's ends must lie inside a strap
                set full {}
                set parts {}
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[[$box getTechLayer] getName] ne "TopMetal2"} {
                            fail "$top.lef: supply pin [$mterm getName] on [[$box getTechLayer] getName]"
                            break
                        }
                        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        if {[$box xMin] <= $west && [$box xMax] >= [$master getWidth]} {
                            lappend full $rect
                        } else {
                            lappend parts $rect
                        }
                    }
                }
                set loose 0
                foreach part $parts {
                    lassign $part x0 y0 x1 y1
                    set within 0
                    foreach strap $full {
                        lassign $strap sx0 sy0 sx1 sy1
                        if {$x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} {
                            set within 1
                            break
                        }
                    }
                    if {!$within} {
                        incr loose
                    }
                }
                set straps [llength $full]
                if {$straps == 0} {
                    fail "$top.lef: supply pin [$mterm getName] has no TopMetal2 strap across the outline"
                } elseif {$loose} {
                    fail "$top.lef: $loose TopMetal2 shapes of supply pin [$mterm getName] lie outside its $straps straps across the outline"
                }
                dict set strap_count [$mterm getName] $straps
                continue
            }
            dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
        }
        compare_pins $top.lef $pins
        if {[llength $supplies] < 2} {
            fail "$top.lef: supply pins $supplies, a power and a ground pin wanted"
        }
        set obstructed {}
        set rectangles [dict create]
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
                lappend obstructed [$layer getName]
            }
            dict lappend rectangles [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {"TopMetal1" ni $obstructed || "TopMetal2" in $obstructed} {
            fail "$top.lef: obstructions on [lsort $obstructed], TopMetal1 and nothing above wanted"
        } else {
            puts "pass $top.lef: supply pins $supplies on TopMetal2 ([join [lmap {name count} $strap_count {string cat "$name $count straps"}] {, }]), obstructions on [lsort $obstructed]"
        }

        # Metal1 to TopMetal1 closed over the whole outline, by obstructions
        # and pins together
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL"} {
                        dict lappend rectangles [[$box getTechLayer] getName] \
                            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        set width [$master getWidth]
        set height [$master getHeight]
        set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
            set boxes [expr {[dict exists $rectangles $layer] ? [dict get $rectangles $layer] : {}}]
            set open [open_area $boxes $width $height]
            if {$open > 0} {
                fail [format "%s: %.3f um2 of %s open inside the outline" $top.lef [expr {$open / $micron / $micron}] $layer]
            } else {
                puts "pass $top.lef: $layer closed over the whole outline by obstructions and pins"
            }
        }
    }
} elseif {[present $top.lef]} {
    fail "$top.lef: not read ($message)"
}

# Timing models: the cell of each corner's library has every port; a bus
# counts by its bits
foreach corner $::env(CORNERS) {
    set view ${top}_$corner.lib
    if {![present $view]} {
        continue
    }
    if {[catch {
        read_liberty $folder/$view
        set found [get_lib_pins ${top}_$corner/$top/*]
    } message]} {
        fail "$view: no cell $top in library ${top}_$corner ($message)"
        continue
    }
    set pins [dict create]
    foreach pin $found {
        dict set pins [get_name $pin] [string map {bidirect inout} [get_property $pin direction]]
    }
    foreach name [dict keys $pins] {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
            dict unset pins $bus
        }
    }
    compare_pins $view $pins
}

# Clock insertion of each timing model against the integration notes' table
# of the insertion to the port registers, in the column counted from the clk
# pin, which gives ns to three places
set notes $::env(NOTES)
set handle [open $notes]
set lines [split [read $handle] \n]
close $handle
set rows {}
set inside 0
foreach line $lines {
    if {[string match {*list-table:: Mean clock insertion at the port registers*} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s+\* - (.*)$} $line -> cell]} {
        lappend rows [list [string trim $cell]]
    } elseif {$inside && [llength $rows] && [regexp {^\s+- (.*)$} $line -> cell]} {
        lset rows end [concat [lindex $rows end] [list [string trim $cell]]]
    } elseif {$inside && [regexp {^\S} $line]} {
        break
    }
}
set column [lsearch -glob [lindex $rows 0] {*from the ``clk`` pin*}]
set table [dict create]
if {$column < 1} {
    fail "$notes: no column from the clk pin in the table of the port registers"
} else {
    foreach row [lrange $rows 1 end] {
        dict set table [string map {typical typ} [lindex [split [lindex $row 0]] 0]] [lindex $row $column]
    }
}
foreach corner $::env(CORNERS) {
    set view ${top}_$corner.lib
    if {![dict exists $table $corner] || ![string is double -strict [dict get $table $corner]]} {
        fail "$notes: no insertion from the clk pin at the $corner corner in the table of the port registers"
        continue
    }
    if {![present $view]} {
        continue
    }
    set expected [dict get $table $corner]
    set handle [open $folder/$view]
    set text [read $handle]
    close $handle
    set pin_at [string first "pin(\"clk\") \{" $text]
    set pin_end [string first "    pin(" $text [expr {$pin_at + 1}]]
    set found {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set type_at [string first "timing_type : $type;" $text $pin_at]
        if {$pin_at < 0 || $type_at < 0 || ($pin_end > 0 && $type_at > $pin_end)} {
            fail "$view: no $type on pin clk"
            continue
        }
        set group [string range $text $type_at [string first "\n      \}" $text $type_at]]
        if {![regexp {cell_rise\([^)]*\) \{\s*values\("([^"]*)"\)} $group -> values] || ![string is double -strict $values]} {
            fail "$view: $type on pin clk is not one rising value"
            continue
        }
        lappend found $values
        if {abs($values - $expected) > 0.001} {
            fail [format "%s: %s %.4f ns, the integration notes give %.3f ns" $view $type $values $expected]
        }
    }
    if {[llength $found] == 2 && abs([lindex $found 0] - $expected) <= 0.001 && abs([lindex $found 1] - $expected) <= 0.001} {
        puts [format "pass %s: clock tree paths %.4f and %.4f ns, the integration notes give %.3f ns" $view {*}$found $expected]
    }
}

# Handed-off constraints read without the sign-off installation
foreach name $::env(FILES) {
    if {![string match *.sdc $name] || ![present $name]} {
        continue
    }
    set handle [open $folder/$name]
    set text [read $handle]
    close $handle
    if {[regexp -line {^\s*source\s.*$|at_mean_arrival|mean_clock_arrival|/opt/signoff} $text used]} {
        fail "$name: needs the sign-off installation (\"$used\")"
    }
}

# Port slacks under each handed-off SDC against the project's own, from
# sessions run beforehand on the same layout and parasitics. The SDC files
# give the clock arrival to a millionth of a ns, so 1 ps is allowed.
proc read_slacks {path} {
    set slacks [dict create]
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 3 || [lindex $line 1] ni {max min} ||
            !([string is double -strict [lindex $line 2]] || [lindex $line 2] eq "none")} {
            close $handle
            error "$path: unparsed line \"$line\""
        }
        dict set slacks [lrange $line 0 1] [lindex $line 2]
    }
    close $handle
    return $slacks
}
foreach pair $::env(SLACK_PAIRS) {
    lassign [split $pair :] name project handed
    if {![file exists $project] || ![file exists $handed]} {
        fail "$name: no port slacks from both constraints ($project, $handed)"
        continue
    }
    if {[catch {
        set reference [read_slacks $project]
        set slacks [read_slacks $handed]
    } message]} {
        fail $message
        continue
    }
    if {![dict size $reference]} {
        fail "$name: no ports timed under the project's constraints"
        continue
    }
    set differ {}
    set largest 0.0
    set timed 0
    dict for {key slack} $reference {
        set other [expr {[dict exists $slacks $key] ? [dict get $slacks $key] : "missing"}]
        if {$slack eq "none" || $other eq "none"} {
            if {$slack ne $other} {
                lappend differ "$key $slack, here $other"
            }
            continue
        }
        if {$other eq "missing"} {
            lappend differ "$key $slack, here missing"
            continue
        }
        incr timed
        set largest [expr {max($largest, abs($other - $slack))}]
        if {abs($other - $slack) > 0.001} {
            lappend differ "$key $slack, here $other"
        }
    }
    dict for {key slack} $slacks {
        if {![dict exists $reference $key]} {
            lappend differ "$key missing, here $slack"
        }
    }
    if {[llength $differ]} {
        fail "$name: [llength $differ] port slacks differ from the project constraints', such as [lindex $differ 0]"
    } else {
        puts [format "pass %s: %d port slacks as under the project constraints, largest difference %.4f ns" $name $timed $largest]
    }
}

if {$failures} {
    puts "hand-off check: $failures failures"
    exit 1
}
puts "hand-off check: pass, [llength $::env(FILES)] files in $folder"
