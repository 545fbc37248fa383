set period 50.0

# CORE CLOCK
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST MODE
# Test mode is held on, so the internal resets follow rst_n. scan_en is left free, so that its switching between
# shift and capture is timed from its input delay below, along with the capture paths.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Every port gives the outside 30 ns each way at the 50 ns shift clock, 60% of the period as in func. The top's
# own limits give its scan and reset pins 20 ns outside the top, and those pins reach the partition through the
# top's wire and buffers, so the partition's outside is the top's 20 ns and that wire. 20 ns left the wire nothing.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget 30.0

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [all_outputs]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
