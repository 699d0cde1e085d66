# Abstract and timing view of a placed level, in a session with one corner

source flow/lib/setup.tcl

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corners $build/views/${level}_$corners.lib
if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
