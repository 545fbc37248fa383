source flow/common.tcl
source flow/nlec_port/settings.tcl
pin_threads

# The flow's constraints with the scan enable's tree timed.
set ::flow_scan_enable_tree 1
load_stage $build_dir/3_1_global_place.odb $flow_sdc $port_macros slow
set_dont_use $dont_use_cells
estimate_parasitics -placement

# CLOCK GATE LEAD
# Clocks are ideal here, but the tree reaches the clock gates 1.0 to 1.5 ns before the flops' mean arrival (4_cts
# of the partition rebuilt for the overrun repair), where the list entries' gate enables then failed by 0.75 ns.
# Setup repair here sees each gate that much early, and the flops behind it at their usual time.
set clock_gate_lead 1.0
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_clock_latency -$clock_gate_lead [get_pins -of_objects $clock_gates -filter "name == CLK"]
set_clock_latency 0.0 [get_pins -of_objects $clock_gates -filter "name == GCLK"]

# ELECTRICAL REPAIR
repair_design -slew_margin $slew_margin
supply_connections

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Clocks are ideal until the tree is built. The SDC's derates and uncertainty apply.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

if {[remove_series_rebuffers]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone"
}
supply_connections

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# REPORTS
# The flow's own view. The sign-off modes are reported by report.tcl.
report_design_area
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage $build_dir 3_2_place
