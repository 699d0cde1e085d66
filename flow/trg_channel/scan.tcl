# trg_channel scan: four chains, each from scan_in[n] to scan_out[n]

set scan_enable scan_en
set scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_domains {clk}
set scan_first_stage {*stage1_n*}
set scan_unchained {}
