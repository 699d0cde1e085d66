# Bad input for the budget run: the timebase's clock 1 ns earlier than the
# integration notes ask, which must fail setup from the macro's outputs
foreach pin [get_pins u_timebase_*/CLK] {
    set_assigned_delay -net -from $clock_root -to $pin [expr {$latency - 1.0}]
}
