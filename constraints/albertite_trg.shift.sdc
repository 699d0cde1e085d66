# albertite_trg, scan shift mode

set period 40.0

# Shift clock on the core clock pin
create_clock -name clk -period $period [get_ports clk]

# Shift: the test clock mux passes clk to the AXI domain, the reset
# synchronizers are bypassed, every flop takes its scan input and every clock
# gate is open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# clk forwarded through the test clock mux
create_generated_clock -name s_axi_aclk -source [get_ports clk] -master_clock clk \
    -divide_by 1 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Ports: drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Every port has half the shift period outside, resets included
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [lsearch -all -inline -not -exact [lmap port [all_outputs] {get_full_name $port}] s_axi_aclk]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports $outputs]
set_output_delay {*}$outside -min 0.0 [get_ports $outputs]

# The divider register of axi_clk is off the chains and takes its own
# output as scan input. In shift scan_en holds its scan enable at 1, so its
# D input, which rst_n reaches through the bypassed reset synchronizer, is
# never captured (sg13g2_sdfrbpq_1: the next state is SCD while SCE is 1);
# test_mode gives the AXI domain clk, so the divider's state is not used.
set_false_path -from [get_ports rst_n] -to [get_pins {u_clock_div/divider_q*/D}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
