# albertite_trg, scan capture mode

set period 40.0

# Capture clock on the core clock pin, at the shift rate
create_clock -name clk -period $period [get_ports clk]

# Capture: the test clock mux passes clk to the AXI domain and the reset
# synchronizers are bypassed, while every flop takes its functional input and
# every clock gate follows its own enable
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds both resets high through the capture, because with the
# synchronizers bypassed a low reset would clear its domain at once
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports s_axi_aresetn]

# clk forwarded through the test clock mux
create_generated_clock -name s_axi_aclk -source [get_ports clk] -master_clock clk \
    -divide_by 1 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Ports: drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Every port has half the capture period outside. The tester sets the
# functional inputs before the capture edge and holds them; scan_in stays
# timed, although only the scan inputs of the chains' first flops read it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [lsearch -all -inline -not -exact [lmap port [all_outputs] {get_full_name $port}] s_axi_aclk]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports $outputs]
set_output_delay {*}$outside -min 0.0 [get_ports $outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
