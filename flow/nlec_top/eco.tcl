source flow/common.tcl
source flow/nlec_top/settings.tcl
source flow/route_eco.tcl
pin_threads

set ::clock_tree_built 1
read_corner_libs {slow fast} $top_macros
foreach corner {slow fast} {
    read_liberty -corner $corner [partition_lib $corner]
}
read_db $build_dir/6_3_drt.odb
set block [ord::get_db_block]

# PARASITICS
# Repair starts from the routed wires. The resizer estimates only the nets that it changes. Extraction drops the
# router's patches, so the database is written before each extraction, and the stage's database is the last
# one written. It is written under a working name and takes the stage's name only at the stage's end, so that a
# stage that was stopped leaves no database that make takes as built.
set work_db $build_dir/6_4_eco.work.odb
write_db $work_db
extract_corners $build_dir/6_4_eco_before

# CONSTRAINTS
# The constraints are read after the extracted wires, as the kit's report reads them, because their port delays
# count from the register whose clock arrives nearest the mean when they are read. Read before the wires, they took
# a register whose clock came 0.029 ns after the mean at fast on the routed top, and the stage read hold at the
# scan inputs 0.025 ns better than the kit's report (release-4: +0.033 against +0.008 ns at g_scan_stage[2]).
read_sdc_strict $flow_sdc
kit_parasitics
kit_routing_layers
set_routing_layers -signal $signal_layer_min-$top_signal_layer_max

set before [corner_slack {slow fast}]
puts "routed, before repair:\n$before"

# REPAIR
# Each round resizes and buffers on the extracted wires, then routes again only what changed. Pin swaps, gate
# cloning and buffer removal are left out, because they rewire cells whose master stays the same, and those nets
# would keep stale wires.
# One round with a full route again took the routed top from -0.272 ns to -0.023 ns at slow (top-route-5).
set eco_rounds 1
set eco_setup_margin 0.05
# Electrical repair here stays 35% inside every slew limit, since the routing that follows lengthens some nets: a
# buf_1 into eight read-mask pins of two tables read 0.638 ns after it against its 0.595 ns limit, 34% over the
# 0.476 ns that a 20% margin aimed at (run spares-1).
set eco_slew_margin 35

# PARTITION PORT HOLD BUDGETS
# Each partition port has a hold budget of 0 ns in the partition's constraints, counted from the mean clock arrival at
# its registers, and flat timing holds the top's share of every port path to it. Hold repair here sees only the
# whole path, which kept 0.21 ns at fast, while the top's share of u_port0's answer outputs was 0.008 ns short of
# the budget on the kit's views, since the top captures them in registers beside the pins and its clock reaches
# them with the partition's (flat timing of release-3). So the top's share of each port is read here, by the formula
# of flat timing, with the partition's registers at its clock pin's arrival plus its abstract's insertion, and a
# port short of the flow's hold margin gets a delay cell on the top's side: ahead of an input pin, or ahead of the
# top's loads of an output. On release-3's routed top this read -0.017 ns for cfg_rdata[14] at fast, where flat
# timing read -0.008, and 0.033 ns at slow, where it read 0.078: the estimate errs on the safe side.
# scan_mode is held by case analysis in both of sign-off's modes, and left free only in the flow's constraints, so
# its budget is not judged. scan_en is timed in shift, so its budget is judged like any other port's. The hold
# uncertainty is the constraints' 0.05 ns.
set port_hold_cell sg13g2_dlygate4sd1_1
# A delay cell goes in only where the port's setup at slow keeps the ECO's setup margin after it. On the top of
# repair-top-7 the two steps put two cells ahead of each partition's rst_n, and u_port2's read -0.156 ns of setup
# in the final report. The cell's delay at slow is taken as 0.5 ns.
set port_hold_cell_delay 0.5
set hold_uncertainty 0.05
# A port takes one cell a step, about 0.12 ns at fast. scan_en's tree to u_port2 read 0.41 ns short at fast here,
# so a port may take up to six.
set port_hold_steps 6
set port_hold_untimed {scan_mode}

# The earliest data arrival at a pin in one scene, since a path's own points carry no arrival.
proc scene_min_arrival {pin scene} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge min]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) } [$path tag] -> name] || $name ne $scene} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {$found eq "" || $time < $found} {
                set found $time
            }
        }
        $paths finish
    }
    if {$found eq ""} {
        error "no arrival at [sta::get_full_name $pin] in scene $scene"
    }
    return $found
}

# {{instance port corner} share}: the top's hold share of each timed partition port. An input's share is its
# earliest arrival at the last pin outside the partition less the partition's mean; an output's is the mean plus the
# hold uncertainty less the required time at the first pin outside.
proc port_hold_shares {corners} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd min
    set shares {}
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::partition} {
            lappend names [$inst getName]
        }
    }
    foreach name [lsort $names] {
        set inst [$block findInst $name]
        set clock_pin [lindex [[get_pins $name/clk] vertices] 0]
        set pin_arrival [dict get [::clock_arrival::at_vertex $clock_pin rise 1] core_clk]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set port [$mterm getName]
            if {$port eq "clk" || $port in $::port_hold_untimed || [$mterm getSigType] in {POWER GROUND}} continue
            set pin [get_pins $name/$port]
            foreach corner $corners {
                set mean [expr {[sta::time_sta_ui [dict get $pin_arrival $corner]] + [partition_insertion $corner]}]
                set ends [find_timing_paths -through $pin -path_delay min -scenes $corner -group_path_count 1]
                if {![llength $ends]} continue
                set end [lindex $ends 0]
                set points [lreverse [[$end path] pins]]
                set index [lsearch -exact [lmap point $points {sta::get_full_name $point}] $name/$port]
                if {$index < 0} continue
                set input [expr {[$mterm getIoType] eq "INPUT"}]
                set index [expr {$input ? $index - 1 : $index + 1}]
                if {$index < 0 || $index >= [llength $points]} continue
                set arrival [scene_min_arrival [lindex $points $index] $corner]
                if {$input} {
                    set share [expr {$arrival - $mean}]
                } else {
                    set share [expr {$mean + $::hold_uncertainty - ($arrival - [sta::time_sta_ui [$end slack]])}]
                }
                dict set shares [list $name $port $corner] $share
            }
        }
    }
    return $shares
}

proc worst_port_hold_share {corner} {
    set worst ""
    dict for {key share} [port_hold_shares $corner] {
        if {$worst eq "" || $share < [lindex $worst 1]} {
            set worst [list [lrange $key 0 1] $share]
        }
    }
    return $worst
}

proc hold_port_budgets {tag} {
    set block [ord::get_db_block]
    for {set step 1} {$step <= $::port_hold_steps} {incr step} {
        set short {}
        dict for {key share} [port_hold_shares {slow fast}] {
            lassign $key name port corner
            if {$share < $::hold_margin} {
                puts [format "port hold budget: %s/%s reads %.3f ns at %s" $name $port $share $corner]
                dict set short [list $name $port] 1
            }
        }
        if {![dict size $short]} break
        foreach key [dict keys $short] {
            lassign $key name port
            set setup_paths [find_timing_paths -through [get_pins $name/$port] -path_delay max -scenes slow \
                -group_path_count 1]
            if {[llength $setup_paths]} {
                set setup [sta::time_sta_ui [[lindex $setup_paths 0] slack]]
                if {$setup - $::port_hold_cell_delay < $::eco_setup_margin} {
                    puts [format "port hold budget: %s/%s left short, its setup at slow is %.3f ns" $name $port $setup]
                    dict unset short $key
                    continue
                }
            }
            set iterm [[$block findInst $name] findITerm $port]
            set box [$iterm getBBox]
            set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                set loads [get_pins $name/$port]
            } else {
                set loads {}
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isInputSignal]} {
                        lappend loads [get_pins [$other getName]]
                    }
                }
            }
            set label [regsub -all {[^A-Za-z0-9]+} ${name}_$port _]hold_$tag$step
            insert_buffer -load_pins $loads -buffer_cell $::port_hold_cell -location $location -buffer_name $label \
                -net_name $label
        }
        puts "port hold budget, step $step: [dict size $short] ports delayed by $::port_hold_cell"
    }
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
    hold_port_budgets eco${round}_
    # The repairs above put new gates on partition output nets and new nets on partition inputs. Each gets its diode
    # here (settings, "Edge diodes").
    puts "eco round $round: [edge_diodes edge_diode_eco${round}_] edge diodes added"
    supply_connections

    lassign [legalize_changed $old_masters join_regions] changed nets
    puts "eco round $round: $changed cells changed, $nets nets routed again"
    global_route -end_incremental -congestion_report_file $report_dir/6_4_eco_congestion.rpt
    route_again 6_4_eco
    write_db $work_db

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
    write_db $work_db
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
set markers [router_markers 6_4_eco]
set summary [open $report_dir/6_4_eco.txt w]
puts $summary "before repair"
puts $summary $before
puts $summary "after repair"
puts $summary [corner_slack {slow fast}]
puts $summary [format "%-22s %d" eco_rounds [expr {$round - 1}]]
puts $summary [format "%-22s %d" router_markers $markers]
puts $summary [format "%-22s %d" antenna_rounds $antenna_round]
foreach corner {slow fast} {
    lassign [worst_port_hold_share $corner] port share
    puts $summary [format "%-22s %.3f  %s" port_hold_share_${corner}_ns $share [join $port /]]
}
close $summary
puts [exec cat $report_dir/6_4_eco.txt]

write_sdc $build_dir/6_4_eco.sdc
file rename -force $work_db $build_dir/6_4_eco.odb
