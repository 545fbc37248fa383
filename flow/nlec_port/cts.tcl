source flow/common.tcl
source flow/nlec_port/settings.tcl
source flow/gate_latency.tcl
pin_threads

load_stage $build_dir/3_2_place.odb $flow_sdc $port_macros {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# BANK CLOCK PINS
# The banks are clocked ahead of the flops from taps on the tree, so their clock pins leave the clock net while the
# tree is built.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_macro} continue
    foreach pin {A_CLK B_CLK} {
        [$inst findITerm $pin] disconnect
    }
    lappend banks $inst
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

# CLOCK GATES
# The tree builder moves each clock gate toward its flops, which left the list entries' gates 160 um from their
# enable logic. They keep their placed location while the tree is built.
set clock_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend clock_gates $inst
}

# CLOCK TREE
# The tree has no non-default rules, because repair_timing stops with ODB-0445 on a tree that has them.
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets -apply_ndr none
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $clock_gates {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# PORT BUDGETS
# The port delays now follow the flops' mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
estimate_parasitics -placement

# BANK CLOCK TAPS
# Each bank hangs on the register tree through a leaf buffer between its A_CLK and B_CLK pins. The tap is the tree
# buffer near the pins whose arrival comes closest to the flops' mean less the lead. Tree buffers are ranked by
# their late arrival, which is the slow corner's with the 5% late derate. The six best within reach are tried, and
# the one whose measured lead comes nearest stays. Delay cells ahead of the leaf trim a lead that is too long.
set flop_arrival [mean_clock_arrival core_clk slow]
set target [expr {($flop_arrival - $bank_clock_lead - $bank_clock_leaf_delay) * 1.05}]

set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ni $cts_buffers} continue
    lassign [$inst getLocation] x y
    lappend taps [list [$inst getName] [expr {$x / double($micron)}] [expr {$y / double($micron)}] \
        [expr {abs([get_property [get_pins [$inst getName]/X] arrival_max_rise] - $target)}]]
}
set taps [lsort -real -index 3 $taps]

set leaves {}
foreach bank $banks {
    set name [$bank getName]
    regexp {u_bank([0-9])} $name -> index
    set a_pin [[$bank findITerm A_CLK] getBBox]
    set b_pin [[$bank findITerm B_CLK] getBBox]
    set bank_box [$bank getBBox]
    set leaf_x [expr {([$a_pin xCenter] + [$b_pin xCenter]) / 2.0 / $micron}]
    set leaf_y [expr {[$a_pin yCenter] / double($micron)}]
    if {abs([$a_pin yCenter] - [$bank_box yMax]) < abs([$a_pin yCenter] - [$bank_box yMin])} {
        set leaf_y [expr {$leaf_y + $bank_halo + $row_height}]
    } else {
        set leaf_y [expr {$leaf_y - $bank_halo - $row_height}]
    }
    set near {}
    foreach tap $taps {
        lassign $tap tap_name x y
        if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $bank_clock_reach} {
            lappend near $tap_name
        }
    }
    if {![llength $near]} {
        error "no tree buffer within $bank_clock_reach um of the clock pins of $name"
    }

    set buffer ""
    set best ""
    foreach tap [lrange $near 0 5] {
        set tap_net [[[$block findInst $tap] findITerm X] getNet]
        if {$buffer eq ""} {
            foreach pin {A_CLK B_CLK} {
                [$bank findITerm $pin] connect $tap_net
            }
            estimate_parasitics -placement
            insert_buffer -net [$tap_net getName] -load_pins [get_pins [list $name/A_CLK $name/B_CLK]] \
                -buffer_cell $bank_clock_buffer -location [list $leaf_x $leaf_y] \
                -buffer_name bank${index}_clock_leaf -net_name bank${index}_clock
            set buffer [[[[$bank findITerm A_CLK] getNet] getFirstOutput] getInst]
        } else {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $tap_net
        }
        estimate_parasitics -placement
        set lead [expr {$flop_arrival - [bank_arrival $name slow]}]
        puts [format "%s: tap %s, lead %.3f ns" $name $tap $lead]
        if {$best eq "" || abs($lead - $bank_clock_lead) < abs($best_lead - $bank_clock_lead)} {
            set best $tap
            set best_lead $lead
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[[$block findInst $best] findITerm X] getNet]
    estimate_parasitics -placement
    set lead [expr {$flop_arrival - [bank_arrival $name slow]}]
    set tap $best

    set step 0
    while {$lead > $bank_clock_lead + 0.1 && $step < 4} {
        incr step
        set input [[[$buffer findITerm A] getNet] getName]
        insert_buffer -net $input -load_pins [get_pins [$buffer getName]/A] -buffer_cell $bank_clock_delay_cell \
            -location [list $leaf_x $leaf_y] -buffer_name bank${index}_clock_delay$step \
            -net_name bank${index}_clock_delay$step
        estimate_parasitics -placement
        set lead [expr {$flop_arrival - [bank_arrival $name slow]}]
        puts [format "%s: lead %.3f ns with %d delay cells" $name $lead $step]
    }
    dict set leaves $name [list $tap $lead $step]
}
supply_connections
detailed_placement
estimate_parasitics -placement

# CLOCK GATE LATENCY
# Only gates whose enables keep 1 ns of setup lose a delay buffer, since setup reads about 0.6 ns worse at global
# route than after the tree.
set gate_enable_margin 1.0
puts "gate latency: [trim_gate_latency core_clk sg13g2_slgcp_1 $cts_buffers $gate_enable_margin] delay buffers taken out"

# TIMING REPAIR
# Setup first, then hold at both corners. The hold delay cells land mostly on the bank input pins. The repair after
# the tree had left ten rebuffer cells in series (1.2 ns) on the list's write path, so they go as at placement.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {[remove_series_rebuffers]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone"
}
repair_timing -hold -hold_margin $hold_margin
supply_connections

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage $build_dir 4_cts

# REPORTS
set prefix $report_dir/4_cts
set summary [open $prefix.txt w]
puts $summary [corner_slack {slow fast}]
foreach corner {slow fast} {
    set flops [mean_clock_arrival core_clk $corner]
    puts $summary [format "%-22s %.3f" flop_arrival_${corner}_ns $flops]
    foreach bank $banks {
        regexp {u_bank([0-9])} [$bank getName] -> index
        set arrival [bank_arrival [$bank getName] $corner]
        puts $summary [format "%-22s %.3f" bank${index}_arrival_${corner}_ns $arrival]
        puts $summary [format "%-22s %.3f" bank${index}_lead_${corner}_ns [expr {$flops - $arrival}]]
    }
}
dict for {name leaf} $leaves {
    lassign $leaf tap lead steps
    puts $summary [format "%-22s %s, %d delay cells" [lindex [split $name .] 0]_tap $tap $steps]
}
set hold_cells 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
    }
}
puts $summary [format "%-22s %d" hold_cells $hold_cells]
close $summary
puts [exec cat $prefix.txt]

stage_reports $prefix {clock paths}
