# Release 1.4: STATUS[3] TRIGGERED and ID[7:4] REVISION on release 1.3's
# routed top, by spare cells rewired in the metal layers alone

source flow/lib/setup.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
source flow/albertite_trg/mend.tcl
source eco/patch.tcl

# Results go to the ECO's own folder; release 1.3's stays as it is
set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports
file delete $reports/steps.txt
set block [ord::get_db_block]
set ::eco_spares {}

# Start, timed on sign-off's extraction
eco_signoff_parasitics $build/start.spef
eco_slack_report $reports/start.timing.rpt
eco_step "release 1.3"
set placed [eco_placement]

global_route -start_incremental

# Trigger flag, in the trigger group: D = fire | (TRIGGERED & !arm_edge).
# The strobe register's D input is the fire term, and the arm edge is the
# nor2b of the two arm registers.
set fire      [eco_tap net6487 sg13g2_inv_1 Y]
set arm_edge  [eco_tap _21214_ sg13g2_nor2b_1 Y]
set flop      spare_trigger_sdfrbpq_1_0
eco_use_spare spare_trigger_inv_1_0
eco_use_spare spare_trigger_a21o_1_0
eco_use_spare $flop
eco_connect spare_trigger_inv_1_0 A $arm_edge
set no_arm_edge [eco_output_net spare_trigger_inv_1_0 Y eco_no_arm_edge]
set triggered [eco_output_net $flop Q eco_triggered]
eco_connect spare_trigger_a21o_1_0 A1 $triggered
eco_connect spare_trigger_a21o_1_0 A2 $no_arm_edge
eco_connect spare_trigger_a21o_1_0 B1 $fire
set next [eco_output_net spare_trigger_a21o_1_0 X eco_triggered_next]
eco_connect $flop D $next

# Its clock comes from the leaf of the trigger state registers beside it
# (six loads), its clear from a branch of the core reset tree that clears
# trigger registers (five loads), and its scan enable from the branch of
# the arm pending register. It joins the chain between the arm pending
# register and the wait counter, both on that leaf, so that shift sees no
# skew on either link.
eco_connect $flop CLK [eco_tap clknet_leaf_75_clk sg13g2_buf_2 X]
eco_connect $flop RESET_B [eco_tap net10089 sg13g2_buf_1 X]
eco_connect $flop SCE [eco_tap net3741 sg13g2_inv_1 Y]
set pending [eco_tap u_trigger/arm_pending_q sg13g2_sdfrbpq_1 Q]
if {[[[eco_inst {u_trigger/wait_q[1]$_DFFE_PN0P_} ] findITerm SCD] getNet] ne $pending} {
    error "eco: the wait counter's scan input is not the arm pending register"
}
eco_connect $flop SCD $pending
eco_connect {u_trigger/wait_q[1]$_DFFE_PN0P_} SCD $triggered

# The flag crosses the die to the register file's read multiplexer, about
# 1 mm, through an inverter of the writer 2 group and one of the register
# group, which lie on the way
eco_use_spare spare_writer2_inv_1_0
eco_use_spare spare_registers_inv_1_0
eco_connect spare_writer2_inv_1_0 A $triggered
set triggered_n [eco_output_net spare_writer2_inv_1_0 Y eco_triggered_n]
eco_connect spare_registers_inv_1_0 A $triggered_n
set triggered_far [eco_output_net spare_registers_inv_1_0 Y eco_triggered_far]

# Read data, in the writer 1 group beside the register file's read
# multiplexer. Its last stages, into the slave's read data register, carry
# the slowest paths of the AXI domain (from the tile thresholds, +0.34 and
# +0.54 ns at bits 3 and 4 in the ECO's start timing), so the new terms
# enter on inputs of the multiplexer with time to spare (+7.2 and +1.1 ns).
#   bit 3: a nand4 gives the bit as a 1 when any input is 0, so its input
#          A is cleared for a STATUS read with TRIGGERED set and the core
#          out of reset: A & !(STATUS & TRIGGERED & !core in reset)
#   bit 4: the o21ai that gives the bit from the settings reads 1 when its
#          input B1 is 0, so B1 is cleared for an ID read in the read
#          execute state: B1 & !(read execute & ID)
set nand4 [eco_inst _38044_]
set o21ai [eco_inst _38094_]
if {[[$nand4 getMaster] getName] ne "sg13g2_nand4_1" || [[$o21ai getMaster] getName] ne "sg13g2_o21ai_1"} {
    error "eco: the read multiplexer's cells are not release 1.3's"
}
set status    [eco_tap _16020_ sg13g2_and2_1 X]
# The slave's core-in-reset register resets to 1 and is built as a clearing
# flop that holds the complement, so the true value is an inverter further
set in_reset  [eco_tap net6369 sg13g2_inv_1 Y]
set bit3_term [eco_tap _16164_ sg13g2_a22oi_1 Y]
set no_id     [eco_tap _16777_ sg13g2_nand3_1 Y]
set bit4_term [eco_tap _16248_ sg13g2_a221oi_1 Y]
if {[[$nand4 findITerm A] getNet] ne $bit3_term || [[$o21ai findITerm B1] getNet] ne $bit4_term} {
    error "eco: the read multiplexer's inputs are not release 1.3's"
}
foreach name {nand2_1_0 a22oi_1_0 inv_1_0 a21o_1_0} {
    eco_use_spare spare_writer1_$name
}
eco_connect spare_writer1_nand2_1_0 A $status
eco_connect spare_writer1_nand2_1_0 B $triggered_far
set no_flag [eco_output_net spare_writer1_nand2_1_0 Y eco_status_flag_n]
eco_connect spare_writer1_a22oi_1_0 A1 $bit3_term
eco_connect spare_writer1_a22oi_1_0 A2 $no_flag
eco_connect spare_writer1_a22oi_1_0 B1 $bit3_term
eco_connect spare_writer1_a22oi_1_0 B2 $in_reset
set bit3_n [eco_output_net spare_writer1_a22oi_1_0 Y eco_read_bit3_n]
eco_connect spare_writer1_inv_1_0 A $bit3_n
eco_connect _38044_ A [eco_output_net spare_writer1_inv_1_0 Y eco_read_bit3]
# the a21o's B1 stays on the group's tie-low net, so it is an AND
eco_connect spare_writer1_a21o_1_0 A1 $bit4_term
eco_connect spare_writer1_a21o_1_0 A2 $no_id
eco_connect _38094_ B1 [eco_output_net spare_writer1_a21o_1_0 X eco_read_bit4]

# The used spares keep dont_touch, as the free ones and the tie nets do
foreach name $::eco_spares {
    [eco_inst $name] setDoNotTouch 1
}
eco_hold_again
set handle [open $reports/spares_used.txt w]
foreach name $::eco_spares {
    set inst [eco_inst $name]
    lassign [$inst getLocation] x y
    puts $handle [format "%s %s %.2f %.2f" $name [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $handle

# Every touched net is routed again
set handle [open $reports/nets_rerouted.txt w]
foreach name [lsort $::eco_touched] {
    set net [eco_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $handle $name
}
close $handle
puts "eco: [llength $::eco_spares] spare cells used, [llength $::eco_touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco.drc.rpt
route_mend eco 3

# Checks: no cell added, removed, moved or resized, clean routing
eco_compare_placement $placed [eco_placement] $reports/placement.txt
check_placement -verbose
check_supplies $supply_nets
route_check eco
eco_scan_chains build/albertite_trg/reports/scan_chains.txt $reports/scan_chains.txt

# End
eco_signoff_parasitics $build/final.spef
eco_slack_report $reports/end.timing.rpt
eco_step "end"
report_checks -through [get_nets eco_*] -path_delay max -corner slow -group_path_count 10 \
    -format full_clock_expanded -fields {cap slew fanout} -digits 4 > $reports/eco_paths.rpt
report_checks -through [get_nets eco_*] -path_delay min -corner fast -group_path_count 10 \
    -format full_clock_expanded -fields {cap slew fanout} -digits 4 >> $reports/eco_paths.rpt

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
