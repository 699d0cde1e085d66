# The threshold tracker's present RTL against its first form of release 2.3
# (commit in TRACKER_FORM_GOLD): every register and output equal, proved by
# induction over the registers, which both forms name alike. Internal wires
# whose meaning the present form changes are no match points: floor_next
# now holds the floor's minimum step, and the peak average's error, step and
# next value now serve the end's target as well.
# Run by make check-tracker-form (yosys -c), with GOLD, GATE, GATE_LIB (the
# clock gate's module), CELL_MODEL and BLACKLIST set.

foreach {name file} [list gold $::env(GOLD) gate $::env(GATE)] {
    yosys design -reset
    yosys read_verilog $::env(CELL_MODEL)
    yosys read_slang $file $::env(GATE_LIB) --top trg_tracker
    yosys hierarchy -top trg_tracker
    yosys proc
    yosys flatten
    yosys opt_clean
    yosys rename trg_tracker $name
    yosys design -stash $name
}
yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys equiv_make -blacklist $::env(BLACKLIST) gold gate equiv
yosys hierarchy -top equiv
yosys async2sync
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys equiv_status -assert
