# One stage of the layout: load its input, run the level's script, save

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl

source $::env(STAGE_SCRIPT)

write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog $build/$stage.v
stage_report $stage
