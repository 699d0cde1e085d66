# trg_channel, functional mode

set period 7.111

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Functional mode: the scan enable is low
set_case_analysis 0 [get_ports scan_en]

# Ports: drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs from the top's spine, 60% of the period outside the tile
set inputs [get_ports {rst_n valid_in smp_in[*] coef_in[*] coef_load release_shift[*] thr_high[*] thr_low[*]}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# Outputs to the top's spine, 60% of the period outside the tile
set outputs [get_ports {env_y[*] burst ev_start ev_end ev_half frac_valid frac[*] frac_end}]
set_output_delay {*}$outside -max [expr {0.60 * $period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Scan, on the same 60% budget as the other ports of the tile, which is
# wider than the block's 50% at its own scan ports
set_input_delay {*}$outside -max [expr {0.60 * $period}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.60 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
