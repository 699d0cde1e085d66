# Worst setup and hold slack at every port of the top under one SDC

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT)
read_spef $::env(PARASITICS)

# The project's constraints take at_mean_arrival from the sign-off
# installation and count from the built tree. Handed-off ones must read
# without it.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# One line a port and side: name, max or min, slack in ns or "none". The
# slack is the port's own, the worst over every path through it, which the
# timer keeps anyway. Paths searched from each port give the same figures,
# but with the project's shift constraints at the typical corner the timer
# did not finish them.
set handle [open $::env(OUT) w]
set ports 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    foreach side {max min} {
        set slack [get_property $port slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            puts $handle "$name $side none"
        } else {
            puts $handle [format "%s %s %.4f" $name $side $slack]
        }
    }
    incr ports
}
close $handle
puts "$::env(SDC): slacks of $ports ports in $::env(OUT)"
