# Bad input for the fill timing check: an extraction script of a sign-off
# run that sets no via resistances
set ::so::odb "final.odb"
set ::so::rules "/opt/pdk/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
set ::so::spef "slow_1p08V_125C.raw"
read_db $::so::odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::so::rules
write_spef $::so::spef
