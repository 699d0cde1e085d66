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

# Abstract: signal pins, supply pins on TopMetal1 and obstructions no
# higher, since TopMetal2 is the chip's grid
read_lef $::env(TECH_LEF)
if {[present $top.lef] && ![catch {read_lef $folder/$top.lef} message]} {
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        fail "$top.lef: no macro $top"
    } else {
        set pins [dict create]
        set supplies {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supplies [$mterm getName]
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                            fail "$top.lef: supply pin [$mterm getName] on [[$box getTechLayer] getName]"
                            break
                        }
                    }
                }
                continue
            }
            dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
        }
        compare_pins $top.lef $pins
        if {[llength $supplies] < 2} {
            fail "$top.lef: supply pins $supplies, a power and a ground pin wanted"
        }
        set obstructed {}
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
                lappend obstructed [$layer getName]
            }
        }
        if {"TopMetal1" ni $obstructed || "TopMetal2" in $obstructed} {
            fail "$top.lef: obstructions on [lsort $obstructed], TopMetal1 and nothing above wanted"
        } else {
            puts "pass $top.lef: supply pins $supplies on TopMetal1, obstructions on [lsort $obstructed]"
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

if {$failures} {
    puts "hand-off check: $failures failures"
    exit 1
}
puts "hand-off check: pass, [llength $::env(FILES)] files in $folder"
