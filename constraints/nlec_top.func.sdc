# CLOCKS
create_clock -name core_clk -period 7.5 [get_ports clk]
create_clock -name fabric_clk -period 20.0 [get_ports fclk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
if {![info exists ::flow_scan_enable_free]} {
    # Functional operation holds scan shift off.
    set_case_analysis 0 [get_ports scan_en]
}
if {![info exists ::flow_scan_enable_free]} {
    # Functional operation holds test mode off, so the internal resets come from their synchronizers.
    set_case_analysis 0 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set west_inputs [get_ports {p*_tx_code[*] p*_tx_valid p*_err_data[*] p*_err_valid}]
set west_outputs [get_ports {p*_rep_data[*] p*_rep_valid}]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
# Scan bits 0 to 15 are the partitions' chains, 16 and 17 the top's core chains, 18 its fabric chain.
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 18} {incr bit} {
    lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set test_inputs [get_ports {scan_en scan_mode}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 $west_outputs
set_load 0.010 [get_ports {scan_out[*]}]
set_load 0.020 $ahb_outputs

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# CORE CLOCK: WEST-EDGE PORT BUSES
set_input_delay {*}$core -max 3.4 $west_inputs
set_input_delay {*}$core -min 0.0 $west_inputs
set_output_delay {*}$core -max 3.4 $west_outputs
set_output_delay {*}$core -min 0.0 $west_outputs

# CORE CLOCK: RESET AND TEST PORTS
set_input_delay {*}$core -max 3.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$core -max 3.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 3.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$core -max 3.0 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs

# FABRIC CLOCK: AHB-LITE
set_input_delay {*}$fabric -max 8.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 8.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# FABRIC CLOCK: RESET AND TEST PORTS
set_input_delay {*}$fabric -max 8.0 [get_ports frst_n]
set_input_delay {*}$fabric -min 0.0 [get_ports frst_n]
set_input_delay {*}$fabric -max 8.0 [get_ports {scan_in[18]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$fabric -max 8.0 [get_ports {scan_out[18]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[18]}]
set_input_delay {*}$fabric -max 8.0 -add_delay $test_inputs
set_input_delay {*}$fabric -min 0.0 -add_delay $test_inputs

# CLOCK CROSSINGS
# The fabric side holds address, write flag and write data from before it raises the request until the
# acknowledge has fallen, and the request reaches the core through a two-flop synchronizer. One core period
# bounds every path into the core, so held data settles before the synchronized request can use it.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The core holds read data and error from before it raises the acknowledge until the request falls, and the
# acknowledge and rst_n reach the fabric through two-flop synchronizers. One fabric period bounds those paths.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Asynchronous clocks have no hold relation. The bounds above still hold every crossing path.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation, as above, in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
