source flow/common.tcl
source flow/nlec_top/settings.tcl
pin_threads

set ::clock_tree_built 1
load_top_stage $build_dir/6_2_grt.odb $flow_sdc {slow fast}
if {![grt::have_routes]} {
    error "6_2_grt.odb holds no global route"
}

# DETAILED ROUTE
detailed_route -output_drc $report_dir/6_3_drt_drc.rpt -output_maze $report_dir/6_3_drt_maze.log \
    -droute_end_iter $route_end_iteration -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# A repair adds diodes and routes again, up to the same count of rounds as at global route.
set round 0
while {[check_antennas] && $round < $antenna_iterations} {
    repair_antennas $antenna_cell
    legalize_diodes
    supply_connections
    detailed_route -output_drc $report_dir/6_3_drt_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    incr round
}
check_antennas -report_file $report_dir/6_3_drt_antennas.txt

# REPORTS
set markers 0
if {[file exists $report_dir/6_3_drt_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $report_dir/6_3_drt_drc.rpt]]
}
set summary [open $report_dir/6_3_drt.txt w]
puts $summary [format "%-22s %d" router_markers $markers]
puts $summary [format "%-22s %d" antenna_rounds $round]
close $summary
puts [exec cat $report_dir/6_3_drt.txt]
report_design_area

write_stage $build_dir 6_3_drt
