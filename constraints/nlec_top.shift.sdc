# CLOCKS
# Scan shift runs both clocks at 20 MHz.
create_clock -name core_clk -period 50.0 [get_ports clk]
create_clock -name fabric_clk -period 50.0 [get_ports fclk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Test mode passes the reset pins straight to the flops, around the synchronizers. scan_en is left free, so that
# its switching between shift and capture is timed from its input delay below, along with the capture paths.
set_case_analysis 1 [get_ports scan_mode]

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

# CORE CLOCK
set core_inputs [concat $west_inputs $core_scan_inputs [get_ports rst_n] $test_inputs]
set core_outputs [concat $west_outputs $core_scan_outputs]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# FABRIC CLOCK
set fabric_inputs [concat $ahb_inputs [get_ports {frst_n scan_in[18]}]]
set fabric_outputs [concat $ahb_outputs [get_ports {scan_out[18]}]]
set_input_delay {*}$fabric -max 20.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 20.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs
set_input_delay {*}$fabric -max 20.0 -add_delay $test_inputs
set_input_delay {*}$fabric -min 0.0 -add_delay $test_inputs

# CLOCK CROSSINGS
# Each chain stays in one clock domain, so in shift only the functional paths of the handshake cross, and those
# carry held data behind two-flop synchronizers. One period of the capturing clock bounds them.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The same bound holds the paths from the core, and from rst_n, into the fabric domain.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Asynchronous clocks have no hold relation. The bounds above still hold every crossing path.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation, as above, in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
