set period 7.5

# CORE CLOCK
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST MODE
# Functional mode holds test mode off, so the internal resets come from the partition's own reset flop.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::flow_scan_enable_free]} {
    # Functional mode holds scan shift off.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Both sides of every partition port are registered, so the top gets 60% of the period and the partition 40%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set top_share [expr {0.6 * $period}]

# Transmit, error and configuration inputs
set inputs [get_ports {tx_code[*] tx_valid err_data[*] err_valid cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_lag[*]}]
set_input_delay {*}$outside -max $top_share $inputs
set_input_delay {*}$outside -min 0 $inputs

# Scorer command
set inputs [get_ports {cmd_valid cmd_lane[*] cmd_addr[*] cmd_delays[*] cmd_order}]
set_input_delay {*}$outside -max $top_share $inputs
set_input_delay {*}$outside -min 0 $inputs

# Replica, configuration and scorer response outputs
set outputs [get_ports {rep_data[*] rep_valid cfg_ack cfg_err cfg_rdata[*] rsp_valid rsp_code[*] rsp_free[*]}]
set_output_delay {*}$outside -max $top_share $outputs
set_output_delay {*}$outside -min 0 $outputs

# Reset and scan
# The top drives rst_n from its own reset synchronizer and the scan pins from its scan registers (nlec_scan_stage).
set inputs [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max $top_share $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $top_share $outputs
set_output_delay {*}$outside -min 0 $outputs
