# ECO stage shared by both levels: the routed design of release 2.1 takes
# on the netlist of the present RTL, whose registers have been given release
# 2.1's scan flops and chains (flow/lib/scan_like.py). Only the cells and
# nets that the change touches are placed and routed again.

source tools/take_netlist.tcl

remove_fillers
take_netlist $build/0_synth_scan.v $level
flow_constraints

# The new register took the clock leaf of its neighbours, and Liberty's
# fanout limit of 8 binds the tree's leaves (buffers and inverters). A leaf
# over the limit gets a twin beside it on the same parent net, and the twin
# takes the half of its loads that lies east, so no register is clocked
# through a further level and no leaf wire grows.
set block [ord::get_db_block]
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
    }
}

global_route -start_incremental
set twins 0
foreach leaf $leaves {
    set leaf_loads [loads [output_net $leaf]]
    if {[llength $leaf_loads] <= 8} {
        continue
    }
    set parent [[input_iterm $leaf] getNet]
    if {[llength [loads $parent]] >= 8} {
        error "update: [$leaf getName] has [llength $leaf_loads] loads and its parent no room for a twin"
    }
    set twin [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_twin]
    lassign [$leaf getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block [[output_net $leaf] getName]_twin]
    $twin_net setSigType CLOCK
    [input_iterm $twin] connect $parent
    foreach iterm [$twin getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $twin_net
        }
    }
    set ranked [lsort -integer -index 0 [lmap load $leaf_loads { list [[[$load getInst] getBBox] xMin] $load }]]
    set half [expr {[llength $ranked] / 2}]
    foreach entry [lrange $ranked $half end] {
        set load [lindex $entry 1]
        $load disconnect
        $load connect $twin_net
    }
    puts "update: [$leaf getName] had [llength $leaf_loads] loads; [$twin getName] takes [expr {[llength $ranked] - $half}]"
    incr twins
}
global_connect
detailed_placement
global_route -end_incremental
puts "update: $twins clock leaves split"

detailed_route -output_drc $reports/$stage.drc.rpt
if {[llength [info procs route_mend]]} {
    route_mend $stage
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies $supply_nets
route_check $stage
