# Bad input for the budget run: the timebase's clock 2 ns earlier than the
# integration notes ask, which must fail setup from the macro's outputs.
# Release 2.0's outputs keep 1.18 ns of setup there, so the 1 ns of the
# earlier releases no longer breaks it.
foreach pin [get_pins u_timebase_*/CLK] {
    set_assigned_delay -net -from $clock_root -to $pin [expr {$latency - 2.0}]
}
