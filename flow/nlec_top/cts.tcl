source flow/common.tcl
source flow/nlec_top/settings.tcl
pin_threads

load_top_stage $build_dir/5_place.odb $flow_sdc {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# TABLE CLOCK PINS
# The score tables are clocked ahead of the flops from taps on the tree, so their clock pins leave the clock net
# while the tree is built.
set tables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $score_macro} continue
    [$inst findITerm A_CLK] disconnect
    lappend tables $inst
}
set tables [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tables]

# CLOCK TREE
# The partitions are sinks whose Liberty views carry their internal clock latency (max_clock_tree_path), and the
# tree builder balances the register tree against it, so the partitions' flops and the top's see the clock
# together. The tree has no non-default rules, because repair_timing stops with ODB-0445 on a tree that has them.
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets -apply_ndr none
join_regions
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS
# The port delays now follow the flops' mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
estimate_parasitics -placement

# PARTITION CLOCK PINS
# The tree builder leaves the four partitions' clock pins up to 0.5 ns apart at the slow corner, and none where the
# port budgets want it. Buffers ahead of each pin bring it to its target.
align_partition_clocks delay {estimate_parasitics -placement}

# TREE TAPS
# Buffers of the ungated core tree that can take one more load under the fanout limit, with their place and late
# arrival.
proc tree_taps {} {
    set block [ord::get_db_block]
    set taps {}
    foreach inst [$block getInsts] {
        if {![regexp {^clkbuf_(leaf_)?[0-9_]+clk(_regs)?$} [$inst getName]] || [[$inst getMaster] getName] ni $::cts_buffers} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] - 1 >= $::cts_cluster_size} continue
        set output [get_pins [$inst getName]/X]
        if {[get_property [lindex [get_property $output clocks] 0] full_name] ne "core_clk"} continue
        lassign [$inst getLocation] x y
        lappend taps [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
            [get_property $output arrival_max_rise]]
    }
    return $taps
}

# The tap within reach of a point whose arrival comes nearest the target.
proc nearest_tap {taps x y target reach} {
    set best ""
    foreach tap $taps {
        lassign $tap inst tap_x tap_y arrival
        if {abs($tap_x - $x) + abs($tap_y - $y) > $reach} continue
        set error [expr {abs($arrival - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best $inst
            set best_error $error
        }
    }
    return $best
}

# The register clock pins below a net of the tree, through its buffers and inverters.
proc tree_sinks {net} {
    set sinks {}
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend sinks {*}[tree_sinks [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# CLOCK GATE TAPS
# The tree builder hangs each clock gate at the depth of the flops, so the gate and its own subtree come on top and
# its flops see the clock about 1 ns late at the slow corner. Each gate moves up the tree to the tap whose arrival
# leads by its subtree's delay.
set flop_arrival [mean_clock_arrival core_clk slow]
set taps [tree_taps]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set name [$inst getName]
    set clock_pin [get_pins $name/CLK]
    if {[get_property [lindex [get_property $clock_pin clocks] 0] full_name] ne "core_clk"} continue
    set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set lag [expr {[mean_arrival $sinks] - $flop_arrival * 1.05}]
    set target [expr {[get_property $clock_pin arrival_max_rise] - $lag}]
    lassign [$inst getLocation] x y
    set tap [nearest_tap $taps [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $target $clock_reach]
    if {$tap eq ""} {
        puts "$name: no tap within $clock_reach um"
        continue
    }
    set old_net [[$inst findITerm CLK] getNet]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [[$tap findITerm X] getNet]
    estimate_parasitics -placement
    set new_lag [expr {[mean_arrival $sinks] - $flop_arrival * 1.05}]
    if {abs($new_lag) >= abs($lag)} {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $old_net
        estimate_parasitics -placement
        puts [format "%s: %d sinks %.3f ns late, left in place" $name [llength $sinks] $lag]
        continue
    }
    puts [format "%s: %d sinks %.3f ns late, tap %s, now %.3f ns" $name [llength $sinks] $lag [$tap getName] $new_lag]
    set taps [tree_taps]
}

# TABLE CLOCK TAPS
# Each table hangs on the core tree through a leaf buffer beside its A_CLK pin, on the table's pin edge. The tap is
# the tree buffer within reach whose late arrival comes closest to the flops' mean less the lead. The tables stand
# east of the scorer's flops, so their reach is longer than a clock gate's.
set target [expr {($flop_arrival - $table_clock_lead - $table_clock_leaf_delay) * 1.05}]
foreach table $tables {
    set name [$table getName]
    set pin_box [[$table findITerm A_CLK] getBBox]
    set table_box [$table getBBox]
    set leaf_x [expr {[$pin_box xCenter] / double($micron)}]
    if {[$pin_box yCenter] - [$table_box yMin] < [$table_box yMax] - [$pin_box yCenter]} {
        set leaf_y [expr {([$table_box yMin] / double($micron)) - $macro_halo - $row_height}]
    } else {
        set leaf_y [expr {([$table_box yMax] / double($micron)) + $macro_halo}]
    }
    set tap [nearest_tap $taps $leaf_x $leaf_y $target $table_clock_reach]
    if {$tap eq ""} {
        error "no core tree buffer within $table_clock_reach um of the clock pin of $name"
    }
    set tap_net [[$tap findITerm X] getNet]
    [$table findITerm A_CLK] connect $tap_net
    estimate_parasitics -placement
    regexp {u_table([0-9])} $name -> index
    insert_buffer -load_pins [get_pins $name/A_CLK] -buffer_cell $table_clock_buffer \
        -location [list $leaf_x $leaf_y] -buffer_name table${index}_clock_leaf -net_name table${index}_clock
    set leaf [[[[$table findITerm A_CLK] getNet] getFirstOutput] getInst]
    [$block findGroup scorer_registers] addInst $leaf
    estimate_parasitics -placement
    puts [format "%s: tap %s, lead %.3f ns" $name [$tap getName] [expr {$flop_arrival - [bank_arrival $name slow]}]]
    set taps [tree_taps]
}

# SPARE FLOP CLOCKS
# A spare flop in an area without flops shares a tree net with sinks far away: spare_012 stood 570 um from its
# net's driver with 0.43 ns of clock slew at slow here, and 232 ps at typ in sign-off against its 150 (trial
# spares-4). A spare flop whose clock slew is over 0.10 ns at slow here takes a buffer of its own halfway to its
# driver, and another halfway to that buffer while the slew stays over, up to three. The routed wires read more
# than these estimates: on a top routed without the buffers, eight spare flops read 0.179 to 0.342 ns at slow
# (repair-top-4), and one buffer left spare_003 at 0.214 ns here (repair-top-5). The buffers' names do not begin
# with the spare group's, since the spare check counts every cell so named as one of the group's.
set spare_clock_slew 0.10
set spare_clock_buffer sg13g2_buf_8
set spare_clock_steps 3
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
    set name [$inst getName]
    set first [get_property [get_pins $name/CLK] slew_max_rise]
    for {set step 1} {$step <= $spare_clock_steps} {incr step} {
        set slew [get_property [get_pins $name/CLK] slew_max_rise]
        if {$slew <= $spare_clock_slew} break
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        lassign [[$driver getInst] getLocation] driver_x driver_y
        lassign [$inst getLocation] x y
        insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell $spare_clock_buffer \
            -location [list [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] \
                [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]] \
            -buffer_name clock_leaf${step}_$name -net_name clock${step}_$name
        estimate_parasitics -placement
    }
    if {$step > 1} {
        puts [format "%s: clock slew %.3f ns, now %.3f ns behind %d buffers" $name $first \
            [get_property [get_pins $name/CLK] slew_max_rise] [expr {$step - 1}]]
    }
}
estimate_parasitics -placement
supply_connections
join_regions
detailed_placement
estimate_parasitics -placement

# CLOCK FANOUT
# The tree builder gave the root buffer of each capture gate's branch 16 loads, over the kit's fanout limit of 8,
# which binds clocks too (signoff-1). The loads of a tree net over the limit are split among new buffers, up to 8
# neighbours each, placed at their centre.
proc split_clock_net {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    set loads [lsort -integer -index 0 $loads]
    set base [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    set part 0
    for {set first 0} {$first < [llength $loads]} {incr first $::cts_cluster_size} {
        set members [lrange $loads $first [expr {$first + $::cts_cluster_size - 1}]]
        set pins {}
        set x_sum 0
        set y_sum 0
        foreach member $members {
            lassign $member x y inst pin
            lappend pins [get_pins "[$inst getName]/$pin"]
            incr x_sum $x
            incr y_sum $y
        }
        set location [list [ord::dbu_to_microns [expr {$x_sum / [llength $members]}]] \
            [ord::dbu_to_microns [expr {$y_sum / [llength $members]}]]]
        insert_buffer -load_pins $pins -buffer_cell $::clock_split_buffer -location $location \
            -buffer_name ${base}_split$part -net_name ${base}_split$part
        incr part
    }
}

set split 1
while {$split} {
    set split 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $cts_buffers && $master ne "sg13g2_slgcp_1"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set count 0
            foreach load [$net getITerms] {
                incr count [$load isInputSignal]
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {$count > $cts_cluster_size && [llength [get_property $pin clocks]]} {
                puts "[$net getName]: $count clock loads, split"
                split_clock_net $net
                set split 1
            }
        }
    }
}
supply_connections
join_regions
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup first, then hold at both corners.
# Only the worst paths are repaired here, because a full repair on this tree ran for tens of minutes.
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
supply_connections

# DETAILED PLACEMENT
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage $build_dir 6_1_cts

# REPORTS
set prefix $report_dir/6_1_cts
set summary [open $prefix.txt w]
puts $summary [corner_slack {slow fast}]
foreach corner {slow fast} {
    set flops [mean_clock_arrival core_clk $corner]
    puts $summary [format "%-26s %.3f" flop_arrival_${corner}_ns $flops]
    foreach table $tables {
        set name [$table getName]
        regexp {u_table([0-9])} $name -> index
        set arrival [bank_arrival $name $corner]
        puts $summary [format "%-26s %.3f" table${index}_lead_${corner}_ns [expr {$flops - $arrival}]]
    }
}
close $summary
puts [exec cat $prefix.txt]

stage_reports $prefix {clock paths}
