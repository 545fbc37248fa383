source flow/common.tcl
source flow/nlec_port/settings.tcl
source flow/route_eco.tcl
pin_threads

set ::clock_tree_built 1
read_corner_libs {slow fast} $port_macros
read_db $build_dir/5_2_drt.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# PARASITICS
# Setup at the list entries' clock gate enables moved by 0.2 to 0.4 ns between the global route's estimate and the
# routed wires, run to run, and two bank outputs grew past their 64 fF limit in detailed routing (repair-1d,
# repair-1f: sign-off read setup -0.148 ns at g_lane[2].u_list.g_entry[9]'s clock gate and 80.3 fF at u_bank1
# A_DOUT[7], where the flow's nominal final report read -0.042 ns). So the last repair works on the extracted
# wires at sign-off's scaling. Extraction drops the router's patches, so the database is written before each
# extraction, and the stage's database is the last one written.
write_db $build_dir/5_3_eco.odb
extract_corners $build_dir/5_3_eco_before

# CONSTRAINTS
# Read after the extracted wires, as at the top, since port delays count from the register whose clock arrives
# nearest the mean when they are read.
read_sdc_strict $flow_sdc
kit_parasitics
kit_routing_layers

set before [corner_slack {slow fast}]
puts "routed, before repair:\n$before"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_3_eco_electrical_before.txt

# REPAIR
# Each round resizes and buffers on the extracted wires, then routes every signal net again from its guide. Pin
# swaps, gate cloning and buffer removal are left out, because they rewire cells whose master stays the same, and
# those nets would keep stale wires. Setup is repaired to 0.1 ns above zero and hold to the flow's margin; slew
# and capacitance stay 30% inside their limits, since routing again lengthens some nets. One round: a second
# stopped in repair_design with RSZ-0074 on the guides that the full route again had left (repair-1g).
set eco_rounds 1
set eco_setup_margin 0.10
set eco_electrical_margin 30
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]], \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]])}]
    set electrical [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
    # The first round always runs, for its electrical repair.
    if {$setup >= $eco_setup_margin && $hold >= $hold_margin && $electrical == 0 && $round > 1} break
    puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d electrical misses" $round $setup $hold $electrical]

    set old_masters [cell_masters]
    global_route -start_incremental
    repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_margin
    supply_connections

    lassign [legalize_changed $old_masters {}] changed nets
    puts "eco round $round: $changed cells changed, $nets nets routed again"
    global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt
    route_again 5_3_eco
    write_db $build_dir/5_3_eco.odb

    extract_corners $build_dir/5_3_eco_round
    puts "eco round $round, routed:\n[corner_slack {slow fast}]"
}

# ANTENNAS
# Only a round that routed again can need a repair, and it leaves the global route that repair_antennas reads.
set antenna_round 0
while {$round > 1 && [check_antennas] && $antenna_round < $antenna_iterations} {
    repair_antennas $antenna_cell
    supply_connections
    detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    write_db $build_dir/5_3_eco.odb
    incr antenna_round
}
check_antennas -report_file $report_dir/5_3_eco_antennas.txt

# FINAL PARASITICS
# The report times the database as written, with the antenna diodes and their wires.
extract_corners $build_dir/5_3_eco_final
foreach corner {slow fast} {
    foreach prefix {before round final} {
        file delete $build_dir/5_3_eco_${prefix}_$corner.spef
    }
}

# REPORTS
set summary [open $report_dir/5_3_eco.txt w]
puts $summary "before repair"
puts $summary $before
puts $summary "after repair"
puts $summary [corner_slack {slow fast}]
puts $summary [format "%-22s %d" eco_rounds [expr {$round - 1}]]
puts $summary [format "%-22s %d" router_markers [router_markers 5_3_eco]]
puts $summary [format "%-22s %d" antenna_rounds $antenna_round]
puts $summary [format "%-22s %d" max_capacitance_misses [sta::max_capacitance_violation_count]]
puts $summary [format "%-22s %d" max_slew_misses [sta::max_slew_violation_count]]
close $summary
puts [exec cat $report_dir/5_3_eco.txt]
stage_reports $report_dir/5_3_eco {paths}

write_sdc $build_dir/5_3_eco.sdc
