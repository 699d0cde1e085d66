# Deliberately broken tile: each of the flow's checks must fail once.
# Run on the tile's 4_gplace database through the layout tool.

source flow/lib/setup.tcl
source flow/lib/reports.tcl
read_sdc tests/cases/flow_bad/unmatched.sdc

set missed 0
proc expect_failure {name script} {
    global missed
    if {[catch {uplevel #0 $script} message]} {
        puts "bad input caught by $name: $message"
    } else {
        puts "bad input missed by $name"
        incr missed
    }
}

# An output without a delay
set block [ord::get_db_block]
set port [odb::dbBTerm_create [[$block findBTerm burst] getNet] burst_copy]
$port setIoType OUTPUT
expect_failure check_constrained {check_constrained $reports/bad.unconstrained.rpt}

# A supply pin left open
set victim [lindex [$block getInsts] 0]
foreach iterm [$victim getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
    }
}
expect_failure check_supplies {check_supplies $supply_nets grid}

# A macro placed off the manufacturing grid
set master [[ord::get_db] findMaster sg13g2_fill_1]
set block_master [odb::dbMaster_create [lindex [[ord::get_db] getLibs] 0] bad_block]
$block_master setWidth 10000
$block_master setHeight 10000
$block_master setType BLOCK
$block_master setFrozen
set macro [odb::dbInst_create $block $block_master bad_macro]
$macro setLocation 10003 10003
$macro setPlacementStatus FIRM
expect_failure check_macros {check_macros}

if {$missed} {
    error "$missed bad inputs passed"
}
