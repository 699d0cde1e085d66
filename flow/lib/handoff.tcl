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
    # left out, so that the chip's grid sees the straps as pins only.
    set inside 0
    set dropping 0
    set widened 0
    set dropped 0
    set result {}
    foreach line $lines {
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
    puts "$handoff/$level.lef: $widened obstructions widened to the outline, $dropped TopMetal2 obstruction lines left out"
}
