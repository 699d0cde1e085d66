# albertite_trg, functional mode

set period 7.111

# Core clock
create_clock -name clk -period $period [get_ports clk]

# AXI clock, from the divider register. It is defined on the buffer behind the
# register, since the tree builder fails on a clock on a register's own output.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_clock_div/u_divided_buffer/X]

# Functional mode selects the divided clock at the test clock mux, and the
# scan enable is low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer's clock checks pass clk through the mux despite the case analysis
# and then see two clocks at every AXI register. Cut the test clock's arc.
set_disable_timing -from A1 -to X [get_cells u_clock_div/u_test_mux]

# AXI clock forwarded to the host, which launches and captures on it
create_generated_clock -name s_axi_aclk -source [get_pins u_clock_div/u_divided_buffer/X] \
    -master_clock axi_clk -divide_by 1 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Ports: drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets on clk count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Samples from the front end, west edge
set samples [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$outside -max 2.85 $samples
set_input_delay {*}$outside -min 0.0 $samples

# Timebase, east edge, 65% of the period outside
set_input_delay {*}$outside -max [expr {0.65 * $period}] [get_ports trig_arm]
set_input_delay {*}$outside -min 0.0 [get_ports trig_arm]
set timebase [get_ports {trig_strobe trig_index[*] trig_mask[*] trig_frac[*] trig_frac_valid}]
set_output_delay {*}$outside -max [expr {0.65 * $period}] $timebase
set_output_delay {*}$outside -min 0.0 $timebase

# AXI4-Lite, north edge, against the forwarded clock at its pin
set axi_inputs [get_ports {s_axi_aresetn s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay -clock s_axi_aclk -max 7.1 $axi_inputs
set_input_delay -clock s_axi_aclk -min 0.0 $axi_inputs
set_output_delay -clock s_axi_aclk -max 7.1 $axi_outputs
set_output_delay -clock s_axi_aclk -min 0.0 $axi_outputs

# The AXI reset also enters a synchronizer on clk, which tells the sample
# port when the settings are known. Its first stage samples the pin with no
# fixed phase to clk, so the path to it is bounded by one clk period past
# the host's 7.1 ns and has no hold check. Sign-off counts the forwarded
# clock's latency at the pin (2.4 ns in run albertite_trg-15) into the
# launch, which half a period past 7.1 ns did not leave room for. The AXI
# synchronizer keeps the pin's budget against s_axi_aclk.
set settings_sync [get_pins {u_settings_reset_sync/stage1_n*/D}]
set_max_delay [expr {7.1 + $period}] -ignore_clock_latency -from [get_ports s_axi_aresetn] -to $settings_sync
set_false_path -hold -from [get_ports s_axi_aresetn] -to $settings_sync

# Scan, north edge, half the period outside
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Core reset: asynchronous at the pin and caught by the two-stage synchronizer,
# so bound the wire to its first stage by half a period and leave hold out.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay [expr {0.50 * $period}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
