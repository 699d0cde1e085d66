# Tie cells shared by groups of pins
#
# Synthesis gives the top one tie cell of each level, and the repair gives
# each of its loads a tie cell of its own: 824 of them in release 2.0, 5,980
# um2, all at the SRAMs' tied pins (the BIST port, the byte mask and A_DLY).
# Each SRAM's tied pins are split by location into groups of at most eight,
# as the reset trees' loads are, and each group keeps one tie cell.
source flow/albertite_trg/reset_trees.tcl

proc share_tie_cells {report} {
    set block [ord::get_db_block]
    set handle [open $report w]
    set groups [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni {sg13g2_tielo sg13g2_tiehi} || [string match spare_* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isOutputSignal] ? [continue] : $load} }]
            if {[llength $loads] != 1} {
                continue
            }
            set load [lindex $loads 0]
            set box [$load getBBox]
            dict lappend groups "[[$load getInst] getName] $master" [list [$box xCenter] [$box yCenter] $load $inst]
        }
    }
    set removed 0
    set kept 0
    dict for {key points} $groups {
        lassign $key owner master
        foreach cluster [reset_tree_clusters $points 8] {
            lassign [lindex $cluster 0] - - - keeper
            set keeper_net [[lindex [lmap iterm [$keeper getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
            foreach point [lrange $cluster 1 end] {
                lassign $point - - load tie
                set tie_net [$load getNet]
                $load disconnect
                $load connect $keeper_net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
                incr removed
            }
            lassign [reset_tree_middle $cluster] x y
            $keeper setLocation $x $y

            # Repair would give each pin its own tie cell again
            $keeper setDoNotTouch 1
            $keeper_net setDoNotTouch 1
            incr kept
        }
        puts $handle "$owner $master: [llength $points] pins, [expr {int(ceil([llength $points] / 8.0))}] tie cells"
    }
    close $handle
    puts "ties: $kept tie cells kept for groups of pins, $removed taken off"
}
