source flow/common.tcl
source flow/nlec_port/settings.tcl
pin_threads

load_stage $build_dir/3_1_global_place.odb $flow_sdc $port_macros slow
set_dont_use $dont_use_cells
estimate_parasitics -placement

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
