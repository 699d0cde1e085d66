# Timing model and abstract of the routed top, in a session with one corner

source flow/lib/setup.tcl

set handoff $::env(HANDOFF)
set corner $corners

# Parasitics as sign-off extracted them at this corner
read_spef $::env(PARASITICS)

# Port budgets again, now that the clock arrival at the port registers comes
# from the extracted wires. The final database carries no stage number, so
# the built tree is stated here.
set ::clock_tree_built 1
flow_constraints 0
write_timing_model -library_name ${level}_$corner $handoff/${level}_$corner.lib

# Abstract, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef

    # The die starts right of the abstract's origin (the top's at x = 0.24 um),
    # while the outline is drawn from the origin. Obstructions that cover the die
    # alone leave a strip along the west edge open to the chip's router, so they
    # are widened to the outline.
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $micron}}]
    set handle [open $handoff/$level.lef]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    #
    # TopMetal2 carries the supply straps, which are the abstract's supply
    # pins, and nothing else: the abstract's obstruction of the whole layer is
    # left out, so that the chip's grid sees the straps as pins only. The
    # database also marks the TopMetal1 straps' ends at the north and south
    # edges as supply pin shapes (the grid generator makes a pin where a
    # strap meets the die's edge); the macro is supplied on TopMetal2 alone,
    # so the abstract leaves those shapes out, and the TopMetal1 obstruction
    # covers them.
    set inside 0
    set supply ""
    set skipping 0
    set stubs 0
    set dropping 0
    set widened 0
    set dropped 0
    set result {}
    foreach line $lines {
        if {[regexp {^  PIN (\S+)$} $line -> pin_name]} {
            set supply $pin_name
            set pin_lines [list $line]
            continue
        }
        if {$supply ne ""} {
            if {$line eq "  END $supply"} {
                # A signal pin passes as it is; a supply pin loses its shapes
                # on any layer but TopMetal2
                if {[lsearch -regexp $pin_lines {^\s+USE (POWER|GROUND) ;$}] >= 0} {
                    set kept {}
                    set skipping 0
                    foreach pin_line $pin_lines {
                        if {[regexp {^\s+LAYER\s+(\S+)} $pin_line -> pin_layer]} {
                            set skipping [expr {$pin_layer ne "TopMetal2"}]
                        } elseif {[regexp {^\s+END$} $pin_line]} {
                            set skipping 0
                        }
                        if {$skipping} {
                            if {[string match *RECT* $pin_line]} {
                                incr stubs
                            }
                            continue
                        }
                        lappend kept $pin_line
                    }
                    set pin_lines $kept
                }
                lappend result {*}$pin_lines $line
                set supply ""
                continue
            }
            lappend pin_lines $line
            continue
        }
        if {$line eq "  OBS"} {
            set inside 1
        } elseif {$line eq "  END"} {
            set inside 0
            set dropping 0
        }
        if {$inside && [regexp {^\s+LAYER\s+(\S+)} $line -> obs_layer]} {
            set dropping [expr {$obs_layer eq "TopMetal2"}]
        }
        if {$dropping} {
            incr dropped
            continue
        }
        if {$inside && [regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$} $line -> head x0 y0 x1 y1]} {
            set same 1
            foreach value [list $x0 $y0 $x1 $y1] limit $die_box {
                if {abs($value - $limit) > 0.0005} {
                    set same 0
                }
            }
            if {$same} {
                set line "${head}0 0 $x1 $y1 ;"
                incr widened
            }
        }
        lappend result $line
    }
    set handle [open $handoff/$level.lef w]
    puts $handle [join $result \n]
    close $handle
    puts "$handoff/$level.lef: $widened obstructions widened to the outline, $dropped TopMetal2 obstruction lines and $stubs supply pin shapes off TopMetal2 left out"
}
