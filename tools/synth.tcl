# Synthesis of one level for the layout flow, run by tools.mk

set design   $::env(DESIGN)
set out      $::env(SYNTH_OUT)
set sdc      $::env(SYNTH_SDC)
set rtl      $::env(SYNTH_RTL)
set boxes    [expr {[info exists ::env(SYNTH_BOXES)] ? $::env(SYNTH_BOXES) : ""}]
set macros   [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries: cells first, since the first file sets the time unit
read_liberty $::env(CELL_LIB_SLOW)
foreach lib $macros {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# Only flops with Q alone, so that every one swaps to sg13g2_sdfrbpq_* after the floorplan
set_dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_sighold sg13g2_dlygate*}

# Registers keep their names and count, for the proof against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Wrappers of kit cells keep their instances, and their names in the
# flat netlist (u_wrapper/u_cell)
set_flatten_separator /
# (patterns, since a level may lack some of them)
set_keep_hierarchy {trg_clock_gate* trg_reset_sync* trg_clock_div* trg_record_ram*}
foreach box $boxes {
    read_rtl -blackbox $box
}
read_rtl -top $design {*}$rtl
link_design $design

# The SDC sources the port budget helper of the sign-off kit
read_sdc -read_dir $::env(SDC_HELPER_DIR) $sdc

# A level's synthesis-only budgets, where it has them (constraints/LEVEL.synth.sdc)
if {[info exists ::env(SYNTH_BUDGET_SDC)] && $::env(SYNTH_BUDGET_SDC) ne ""} {
    read_sdc $::env(SYNTH_BUDGET_SDC)
}

# Effort by level: the top is built at high effort, the tile as released
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]

# A level with a choices file builds its operators as the run that wrote it,
# so that a small change of the text keeps the rest of the netlist
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort $effort -stages $out/stages {*}$like

report_design_area
stat
report_cell_usage
report_wns
report_tns
report_checks -path_count 5
write_netlist -flat $out/synth.v
report_choices > $out/choices.txt
