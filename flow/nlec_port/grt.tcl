source flow/common.tcl
source flow/nlec_port/settings.tcl
pin_threads

set ::clock_tree_built 1
load_stage $build_dir/4_cts.odb $flow_sdc $port_macros {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# EDGE DIODES
# The top sees the partition through its abstract, which has no antenna values, so the top's wire on an input pin
# is seen by no antenna check. A diode beside every gate that an input pin drives protects that wire.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set diode [odb::dbInst_create $block $diode_master edge_diode_$diodes]
        lassign [[$iterm getInst] getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
    }
}
puts "edge diodes: $diodes"
supply_connections
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# global_route stops on any overflow, so the checkpoint below is written only without one.
pin_access
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route, before repair:\n[corner_slack {slow fast}]"

# INCREMENTAL REPAIR
# Timing is repaired on the global route's parasitics, and the nets that changed are routed again. Legalization
# and the new routes took 0.11 ns of the first round's gain, so a second round repairs on the rerouted nets.
foreach round {1 2} {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    if {[remove_series_rebuffers]} {
        estimate_parasitics -global_routing
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone"
    }
    repair_timing -hold -hold_margin $hold_margin
    supply_connections
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_repair.rpt
    estimate_parasitics -global_routing
    puts "global route, repair round $round:\n[corner_slack {slow fast}]"
}

# CAPACITANCE MARGIN
# Detailed routing took u_bank2's A_DOUT[9] from under its 64 fF limit here to 90 fF (repair-1d), so a last
# electrical repair keeps 30% inside every capacitance limit. It buffered 16 nets on that partition.
set cap_margin 30
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
supply_connections
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_repair.rpt
estimate_parasitics -global_routing
puts "global route, capacitance margin:\n[corner_slack {slow fast}]"

# ANTENNAS
repair_antennas $antenna_cell -iterations $antenna_iterations
supply_connections
check_placement -verbose
check_antennas -report_file $report_dir/5_1_grt_antennas.txt
estimate_parasitics -global_routing

# REPORTS
set prefix $report_dir/5_1_grt
set summary [open $prefix.txt w]
puts $summary [format "%-22s %d" edge_diodes $diodes]
puts $summary [corner_slack {slow fast}]
close $summary
puts [exec cat $prefix.txt]
stage_reports $prefix {paths}

write_stage $build_dir 5_1_grt
