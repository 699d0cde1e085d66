# albertite_trg clock tree

# The kit's fanout limit of 8 binds the tree too. The tiles cover over a
# quarter of the core, and there the tree builder widens the clock nets
# into them as well. With the tiles' pins 2.4 um apart such a net overflowed
# its gcell at global route, so only the upper half of the tree gets the
# wide rule.
#
# The registers behind a clock gate can lie on both sides of the SRAM block:
# a record writer's write data and capture register sit partly at its SRAM's
# pins and partly at the AXI slave in the north strip. Unbounded, a leaf of
# such a gate's tree took sinks 300 um apart, and its wire over the SRAMs
# broke TopMetal1 spacing beside the straps. A cluster spans at most 200 um,
# less than the 290 um from the spine to the north strip; nine in ten leaves
# of release 1.0's tree spanned under 91 um.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 200 -max_skew 0.15 -apply_ndr half \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set_propagated_clock [all_clocks]

# The divider register of axi_clk goes onto the clock pin's own net, ahead
# of the root buffer. The tree builder balances the AXI tree on its own and
# had clocked the divider 0.62 ns after the pin, so that the AXI registers
# came 0.4 ns after the core's and the flat skew over both passed 0.6 ns.
set block [ord::get_db_block]
set divided [sta::sta_to_db_inst [get_cells u_clock_div/u_divided_buffer]]

# With the memory test's RTL the tree builder also took the divider
# register's output for a clock and put two inverters between it and the
# buffer, which only delay axi_clk. They are taken out again.
set source_net [[$divided findITerm A] getNet]
set inserted {}
while {[string match clkbuf_* [[[$source_net getFirstOutput] getInst] getName]]} {
    set inverter [[$source_net getFirstOutput] getInst]
    lappend inserted $inverter
    set source_net [[$inverter findITerm A] getNet]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}
foreach inverter $inserted {
    set output_net [output_net $inverter]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $source_net
        }
    }
}
foreach inverter $inserted {
    set output_net [output_net $inverter]
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $output_net
}
puts "cts: [llength $inserted] cells taken off the divider's output"
set divider [[$source_net getFirstOutput] getInst]
set divider_clock [$divider findITerm CLK]
set leaf_net [$divider_clock getNet]
$divider_clock disconnect
$divider_clock connect [[$block findBTerm clk] getNet]
if {[llength [$leaf_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$leaf_net getITerms] 0] getInst]
    odb::dbNet_destroy $leaf_net
}
puts "cts: [$divider getName] clocked from the clock pin"

# The placer puts the divider among its logic, which in release 1.1 lay 265
# um west of the pin, and the pin's net then reached its clock pin with 173
# ps of slew at the typical corner against sign-off's 150 ps (144 ps in
# release 1.0, 60 um from the pin). A buffer beside the pin drives that
# branch. Moving the divider to the pin instead lengthened the wire behind
# it, and the AXI registers came 0.27 ns later, at 0.595 ns of flat skew
# over both clocks against the specification's 0.6 ns.
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set branch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_divider_buffer]
$branch setLocation [$clock_pin xCenter] [expr {[$clock_pin yMin] - round(20 * [$block getDbUnitsPerMicron])}]
$branch setPlacementStatus PLACED
set branch_net [odb::dbNet_create $block clock_divider_net]
$branch_net setSigType CLOCK
$divider_clock disconnect
$divider_clock connect $branch_net
[$branch findITerm A] connect [[$block findBTerm clk] getNet]
[$branch findITerm X] connect $branch_net
global_connect
detailed_placement

# Port budgets now follow the tree's mean arrival
set ::clock_tree_built 1
flow_constraints

estimate_parasitics -placement
repair_timing -setup
repair_timing -recover_power 100
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose
