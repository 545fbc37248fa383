source flow/common.tcl
source flow/nlec_top/settings.tcl
pin_threads

set ::clock_tree_built 1
load_top_stage $build_dir/6_3_drt.odb $flow_sdc {slow fast}
set block [ord::get_db_block]

# EXTRACTION
# The kit's extraction rules are nominal only, and sign-off times the slow corner with 1.12 times the extracted
# capacitance and the fast corner with 0.88 times. With the nominal SPEF the flow read setup 0.12 ns better than
# sign-off on the same routed top (top-route-10: +0.033 ns against -0.088 ns), so this stage reads one SPEF a corner,
# scaled alike.
# adjust_rc scales by the ratio of its factor to the one it applied last, and a new extraction keeps that last
# factor. So the factor is set back to 1 after each extraction. Without it, the second extraction came out at 1.27
# times nominal at slow and 1.0 at fast, and the stage reported -0.503 ns where a fresh session read +0.017 ns
# (release-2).
proc extract_corners {prefix} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    foreach {corner factor} {slow 1.12 fast 0.88} {
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef ${prefix}_$corner.spef
    }
    adjust_rc -cc_factor 1.0 -gndc_factor 1.0
    foreach corner {slow fast} {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# PARASITICS
# Repair starts from the routed wires. The resizer estimates only the nets that it changes. Extraction drops the
# router's patches, so the database is written before each extraction, and the stage's database is the last
# one written.
write_db $build_dir/6_4_eco.odb
extract_corners $build_dir/6_4_eco_before
set before [corner_slack {slow fast}]
puts "routed, before repair:\n$before"

# REPAIR
# Each round resizes and buffers on the extracted wires, then routes again only what changed. Pin swaps, gate
# cloning and buffer removal are left out, because they rewire cells whose master stays the same, and those nets
# would keep stale wires.
# One round with a full route again took the routed top from -0.272 ns to -0.023 ns at slow (top-route-5).
set eco_rounds 1
set eco_setup_margin 0.05
set eco_slew_margin 20
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# The router reads some of its own wires back as non-orthogonal (DRT-1010) and stops, on jogs onto pins off its
# tracks. With those nets' wires taken up it ran, but read the remaining wires with about 260,000 faults that it
# did not reduce (top-route-5). So every signal wire is taken up, and the router starts again from the guides.
proc route_again {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    puts "$count nets routed again from their guides"
    detailed_route -output_drc $::report_dir/6_4_eco_drc.rpt -droute_end_iter $::route_end_iteration -verbose 1
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]], \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]])}]
    # The first round always runs, for its electrical repair.
    if {$setup >= $eco_setup_margin && $hold >= 0.0 && $round > 1} break
    puts [format "eco round %d: setup %.3f ns, hold %.3f ns" $round $setup $hold]

    set old_masters [cell_masters]
    global_route -start_incremental
    align_partition_clocks eco${round}_ {}
    # The tables' read outputs drove up to 102 fF of routed wire against their 64 fF limit (signoff-1). Slew is
    # repaired 20% inside its limits, because the full reroute below lengthens some nets: a 480 um net to two
    # tables' A_BM[44] pins read 0.623 ns against their 0.595 ns limit in sign-off after it (signoff-4).
    repair_design -slew_margin $eco_slew_margin
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_margin
    supply_connections

    # Only new and resized cells move in legalization. The rest are locked, and placed again after it.
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_masters $name] || [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    join_regions
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The wires of every net on a changed cell are taken up and routed again.
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco round $round: [llength $changed] cells changed, [dict size $nets] nets routed again"
    global_route -end_incremental -congestion_report_file $report_dir/6_4_eco_congestion.rpt
    route_again
    write_db $build_dir/6_4_eco.odb

    extract_corners $build_dir/6_4_eco_round
    puts "eco round $round, routed:\n[corner_slack {slow fast}]"
}

# ANTENNAS
# Only a round that routed again can need a repair, and it leaves the global route that repair_antennas reads.
set antenna_round 0
while {$round > 1 && [check_antennas] && $antenna_round < $antenna_iterations} {
    repair_antennas $antenna_cell
    legalize_diodes
    supply_connections
    detailed_route -output_drc $report_dir/6_4_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    write_db $build_dir/6_4_eco.odb
    incr antenna_round
}
check_antennas -report_file $report_dir/6_4_eco_antennas.txt

# FINAL PARASITICS
# The report times the database as written, with the antenna diodes and their wires.
extract_corners $build_dir/6_4_eco_final
foreach corner {slow fast} {
    foreach prefix {before round final} {
        file delete $build_dir/6_4_eco_${prefix}_$corner.spef
    }
}

# REPORTS
set markers 0
if {[file exists $report_dir/6_4_eco_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $report_dir/6_4_eco_drc.rpt]]
}
set summary [open $report_dir/6_4_eco.txt w]
puts $summary "before repair"
puts $summary $before
puts $summary "after repair"
puts $summary [corner_slack {slow fast}]
puts $summary [format "%-22s %d" eco_rounds [expr {$round - 1}]]
puts $summary [format "%-22s %d" router_markers $markers]
puts $summary [format "%-22s %d" antenna_rounds $antenna_round]
close $summary
puts [exec cat $report_dir/6_4_eco.txt]

write_sdc $build_dir/6_4_eco.sdc
