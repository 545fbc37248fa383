source flow/common.tcl
source flow/nlec_top/settings.tcl
pin_threads

set ::clock_tree_built 1
load_top_stage $build_dir/6_1_cts.odb $flow_sdc {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# EDGE DIODES
# A diode beside each input pin of a partition or a score table and beside each gate that a partition output
# drives (settings, "Edge diodes").
set diodes [edge_diodes edge_diode_]
puts "edge diodes: $diodes"
supply_connections
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# global_route stops on any overflow, so the checkpoint below is written only without one. The strip's buses need
# more of Metal2 and Metal3 than the partition's adjustments leave. The band north of the tables carries the east
# tables' buses and the buses to u_port2's pins side by side, and its horizontal tracks at the west end of those
# pins were one short with Metal3 at 0.25 (top-route-2).
foreach {layer adjustment} {Metal2 0.3 Metal3 0.15 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
# No signal crosses the score tables on TopMetal1. Nets from one row's pins to the other's ran over the tables
# there and dropped to the pins through the tables' Metal5 straps, and detailed routing left about 200 shorts and
# spacing faults on them (top-route-3). Those nets go round the block's west end or through the gap between its
# columns. Metal5 stays open above the tables: taking it too overflowed the band north of them by 218.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $score_macro} continue
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    set_global_routing_region_adjustment $region -layer TopMetal1 -adjustment 1.0
}
# With TOP_ALLOW_CONGESTION=1 the run goes on past overflow, with fewer rounds, so that the later stages and
# sign-off can be seen. Its database is not a routed design.
set overflow_options {}
if {[info exists ::env(TOP_ALLOW_CONGESTION)] && $::env(TOP_ALLOW_CONGESTION)} {
    set overflow_options -allow_congestion
    set congestion_iterations 10
}
pin_access
global_route -congestion_iterations $congestion_iterations {*}$overflow_options \
    -congestion_report_file $report_dir/6_2_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route, before repair:\n[corner_slack {slow fast}]"

# INCREMENTAL REPAIR
# Timing is repaired on the global route's parasitics, and the nets that changed are routed again. A second round
# repairs on the rerouted nets, because legalization and the new routes take back part of the first round's gain.
foreach round {1 2} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin
    supply_connections
    join_regions
    detailed_placement
    global_route -end_incremental {*}$overflow_options \
        -congestion_report_file $report_dir/6_2_grt_congestion_repair.rpt
    estimate_parasitics -global_routing
    puts "global route, repair round $round:\n[corner_slack {slow fast}]"
}

# ANTENNAS
repair_antennas $antenna_cell -iterations $antenna_iterations
legalize_diodes
supply_connections
check_placement -verbose
check_antennas -report_file $report_dir/6_2_grt_antennas.txt
estimate_parasitics -global_routing

# REPORTS
set prefix $report_dir/6_2_grt
set summary [open $prefix.txt w]
puts $summary [format "%-22s %d" edge_diodes $diodes]
puts $summary [corner_slack {slow fast}]
close $summary
puts [exec cat $prefix.txt]
stage_reports $prefix {paths}

write_stage $build_dir 6_2_grt
