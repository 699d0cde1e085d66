# albertite_trg scan: the top's own eight chains on scan_in/scan_out[23:16];
# the tiles' chains stay in the tiles

set scan_enable scan_en
set scan_inputs {}
set scan_outputs {}
for {set bit 16} {$bit < 24} {incr bit} {
    lappend scan_inputs "scan_in\[$bit\]"
    lappend scan_outputs "scan_out\[$bit\]"
}
set scan_domains {clk axi_clk}
set scan_first_stage {*stage1_n*}

# The divider register's output is the source of axi_clk. On a chain its net
# would carry the divided clock and the shift data together, and repair and
# the tree builder would then buffer the clock along with the data. It stays
# a scan flop that holds its state in shift, where test_mode gives the AXI
# domain clk anyway.
set scan_unchained {u_clock_div/divider_q*}
