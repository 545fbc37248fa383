source flow/common.tcl
source flow/nlec_top/settings.tcl
pin_threads

read_liberty [partition_lib slow]
load_stage $build_dir/4_pdn.odb $flow_sdc $top_macros slow
set_routing_layers -signal $signal_layer_min-$top_signal_layer_max
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -density $place_density -routability_driven
estimate_parasitics -placement

# TABLE CAPTURE
# Each table's read data goes into flops beside its own pins, in the channel that the pins face, and the clock gate
# of those flops goes to their middle. Held in the scorer's region, the flops of the east tables stood up to 1.6 mm
# from their pins, loaded A_DOUT with up to 102 fF against 64 and missed setup by 0.38 ns (signoff-1). The flops and
# the gate leave the region's group, and the beside_table property keeps join_regions from taking them back.
proc leave_group {inst} {
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
    }
    odb::dbBoolProperty_create $inst beside_table 1
}

set block [ord::get_db_block]
set moved 0
set data_pins 0
foreach table [$block getInsts] {
    if {[[$table getMaster] getName] ne $score_macro} continue
    set table_box [$table getBBox]
    set gates {}
    foreach iterm [$table getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        incr data_pins
        set pin_box [$iterm getBBox]
        if {[$pin_box yCenter] - [$table_box yMin] < [$table_box yMax] - [$pin_box yCenter]} {
            set y [expr {[$table_box yMin] - [ord::microns_to_dbu [expr {$macro_halo + $capture_offset}]]}]
        } else {
            set y [expr {[$table_box yMax] + [ord::microns_to_dbu [expr {$macro_halo + $capture_offset}]]}]
        }
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || ![regexp {^sg13g2_s?dfr} [[$flop getMaster] getName]]} continue
            $flop setLocation [$pin_box xCenter] $y
            leave_group $flop
            incr moved
            set clock_driver [[[$flop findITerm CLK] getNet] getFirstOutput]
            if {$clock_driver ne "NULL"} {
                dict lappend gates [[$clock_driver getInst] getName] [list [$pin_box xCenter] $y]
            }
        }
    }
    dict for {name points} $gates {
        set x_sum 0
        set y_sum 0
        foreach point $points {
            incr x_sum [lindex $point 0]
            incr y_sum [lindex $point 1]
        }
        set gate [$block findInst $name]
        $gate setLocation [expr {$x_sum / [llength $points]}] [expr {$y_sum / [llength $points]}]
        leave_group $gate
    }
}
if {$moved == 0 || $moved != $data_pins} {
    error "table capture: $moved flops on $data_pins connected A_DOUT pins"
}
estimate_parasitics -placement

# PARTITION SCAN REGISTERS
# Each partition's scan registers stand beside its scan pins, outside its halo on the side that the pins face, so
# that the wire from the north scan pins is timed between the pins and the registers and not against the
# partition's port budget. Unregistered, that wire brought 22 scan ports of three partitions up to 1.02 ns past
# their 4.5 ns budget in the flat run of release-1.
set stage_moved 0
foreach flop [$block getInsts] {
    if {![string match $scan_stage_pattern [$flop getName]]} continue
    set pin ""
    foreach term {D Q} {
        foreach iterm [[[$flop findITerm $term] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $partition} {
                set pin $iterm
            }
        }
    }
    if {$pin eq ""} {
        error "scan register [$flop getName] meets no partition pin"
    }
    set outline [[$pin getInst] getBBox]
    set pin_box [$pin getBBox]
    set reach [ord::microns_to_dbu [expr {$macro_halo + $scan_stage_offset}]]
    if {[$pin_box yCenter] - [$outline yMin] < [$outline yMax] - [$pin_box yCenter]} {
        set y [expr {[$outline yMin] - $reach - [[$flop getMaster] getHeight]}]
    } else {
        set y [expr {[$outline yMax] + $reach}]
    }
    $flop setLocation [$pin_box xCenter] $y
    incr stage_moved
}
if {$stage_moved == 0} {
    error "no partition scan register matches $scan_stage_pattern"
}
puts "partition scan registers: $stage_moved placed beside their partitions' scan pins"
estimate_parasitics -placement

# TIE CELLS
# Synthesis leaves one tie cell for many loads (one tiehi holds about 1,200 reset pins of the score window), beyond
# the fanout limit. Each load gets a tie cell beside it.
repair_tie_fanout -separation 1 [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 1 [get_lib_pins */sg13g2_tielo/L_LO]
estimate_parasitics -placement

# SPARE CELLS
# A lattice pitch of 220 um, and a group on any flop left farther than 270 um, keep every flop of the top inside
# the 300 um that the floorplan asks for. The groups keep 60 um from every macro, so that none stands in the bus
# bands beside the tables or in the tables' channel: a group 24 um north of u_table2 left global routing with 3
# overflows on Metal4 in the band (run spares-1). The spares come after the tie repair, which would give each of
# their inputs a tie cell of its own. A group whose centre lies in a unit's region joins that region's group,
# because the placers keep other cells out of a region.
source flow/spares.tcl
set spare_centres [insert_spares 220.0 270.0 {} 60.0 clk scan_en $report_dir/spares.txt]
set spare_index 0
foreach centre $spare_centres {
    lassign $centre x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set home NULL
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set home [lindex [$region getGroups] 0]
            }
        }
    }
    if {$home ne "NULL"} {
        foreach inst [$block getInsts] {
            if {[string match [format spare_%03d_* $spare_index] [$inst getName]]} {
                $home addInst $inst
            }
        }
    }
    incr spare_index
}

# A spare flop hangs on the ungated clock of its nearest flop, core or fabric. The groups in the east column stand
# among the AHB slave's fabric-clock flops, where the core clock has no sink: there the tree gave five spare flops
# 200 to 800 um apart one leaf net, 301 ps of clock slew against sign-off's 150 (run spares-1), and a change there
# needs a fabric-clock flop anyway.
set domain_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getName] ni [dict values $scan_cells]} continue
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] == 1} {
        lappend domain_flops [list $inst [get_name $clocks]]
    }
}
set fabric_spares {}
foreach spare [$block getInsts] {
    if {![string match spare_* [$spare getName]] || [$spare findITerm SCD] eq "NULL"} continue
    lassign [$spare getLocation] x y
    set nearest ""
    set nearest_distance Inf
    foreach entry $domain_flops {
        lassign [[lindex $entry 0] getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $entry
            set nearest_distance $distance
        }
    }
    if {[lindex $nearest 1] eq "fabric_clk"} {
        [$spare findITerm CLK] disconnect
        [$spare findITerm CLK] connect [[$block findBTerm fclk] getNet]
        dict set fabric_spares $spare [lindex $nearest 0]
    }
}
puts "spare flops on the fabric clock: [dict size $fabric_spares]"
estimate_parasitics -placement

# SCAN ORDER
# The scan pins sit on the north edge over the east column, far from most of the top's flops. Once the cells
# have places, the two core chains are stitched again: the northern half of the core flops makes chain 16 and the
# southern half chain 17, and each chain runs west along its upper half and back east along its lower half, so it
# starts and ends at its east end. The chain's last flop is one fed by logic, never a synchronizer stage, and has a
# reset.
proc chain_flops {bit} {
    set block [ord::get_db_block]
    set flops {}
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        lappend flops $next
        set net [[$next findITerm Q] getNet]
    }
    return $flops
}

proc fed_by_logic {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[$iterm getInst] getMaster]
            return [expr {![$master isBlock] && ![regexp {^sg13g2_(.*df.*|dl.*|tie.*)$} [$master getName]]}]
        }
    }
    return 0
}

proc by_location {flops axis} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend keyed [list [expr {$axis eq "x" ? $x : $y}] [$flop getName] $flop]
    }
    return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 2}]
}

proc restitch {bit flops} {
    set block [ord::get_db_block]
    set half [expr {[llength $flops] / 2}]
    set by_y [by_location $flops y]
    set order [concat [lreverse [by_location [lrange $by_y $half end] x]] \
        [by_location [lrange $by_y 0 [expr {$half - 1}]] x]]
    # The chain's last flop needs a reset, because scan_out is otherwise unknown after reset until the first shift.
    set last [lindex [lsearch -all -exact [lmap flop $order {expr {[fed_by_logic $flop] && [has_reset $flop]}}] 1] end]
    if {$last eq ""} {
        error "chain $bit: no flop with a reset that logic feeds"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    # The chain's first flop is on the scan input's port path, whose register must see the clock near the mean, so
    # spare flops never head a chain: the first flop's spares follow it.
    set head [lindex $order 0]
    set order [concat {*}[lmap flop $order {
        set spares [expr {[dict exists $::spares_ahead $flop] ? [dict get $::spares_ahead $flop] : {}}]
        expr {$flop eq $head ? [concat [list $flop] $spares] : [concat $spares [list $flop]]}
    }]]

    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach flop $order {
        set scan_input [$flop findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
            [$flop findITerm Q] connect $previous
        }
    }
    set output [$block findBTerm "scan_out\[$bit\]"]
    $output disconnect
    $output connect $previous
}

set core_flops [concat {*}[lmap bit $core_chains {chain_flops $bit}]]

# A spare flop on the fabric clock goes into the fabric chain just ahead of its nearest fabric flop, or just after
# it where that flop heads the chain, since the head is on the scan input's port path.
proc spare_scan_q {spare} {
    set net [[$spare findITerm Q] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$spare getName]_scan_q"]
        [$spare findITerm Q] connect $net
    }
    return $net
}
dict for {spare flop} $fabric_spares {
    set before [[$flop findITerm SCD] getNet]
    if {![llength [$before getBTerms]]} {
        [$flop findITerm SCD] disconnect
        [$spare findITerm SCD] connect $before
        [$flop findITerm SCD] connect [spare_scan_q $spare]
        continue
    }
    set after [[$flop findITerm Q] getNet]
    set next {}
    foreach iterm [$after getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend next $iterm
        }
    }
    if {[llength $next] != 1} {
        error "[$flop getName] heads the fabric chain with [llength $next] scan loads"
    }
    [lindex $next 0] disconnect
    [$spare findITerm SCD] connect $after
    [lindex $next 0] connect [spare_scan_q $spare]
}

# A spare flop goes into the chain just ahead of its nearest flop, so that it drives only a short scan net and no
# repair resizes it.
set spares_ahead {}
foreach spare [$block getInsts] {
    if {![string match spare_* [$spare getName]] || [$spare findITerm SCD] eq "NULL"} continue
    if {[dict exists $fabric_spares $spare]} continue
    lassign [$spare getLocation] x y
    set nearest ""
    set nearest_distance Inf
    foreach flop $core_flops {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $flop
            set nearest_distance $distance
        }
    }
    dict lappend spares_ahead $nearest $spare
}

set by_y [by_location $core_flops y]
set half [expr {[llength $by_y] / 2}]
restitch [lindex $core_chains 0] [lrange $by_y $half end]
restitch [lindex $core_chains 1] [lrange $by_y 0 [expr {$half - 1}]]
estimate_parasitics -placement

# ELECTRICAL REPAIR
# A long net gets repeaters every 500 um, since the strip's buses run up to 3 mm.
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length
estimate_parasitics -placement

# LEGALIZATION
join_regions
if {[catch detailed_placement message]} {
    write_db $build_dir/5_place_failed.odb
    error $message
}

# Spares keep their places from here on.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
estimate_parasitics -placement

# SETUP REPAIR
# Clocks are ideal until the tree is built. The SDC's derates and setup uncertainty apply.
repair_timing -setup -setup_margin 0.0 -repair_tns 100
estimate_parasitics -placement

# repair_timing can leave long series of rebuffer cells on one path, which then fails. Those in series are removed
# and the paths repaired again without new buffers. remove_buffers with an empty list strips every buffer, so it
# runs only on a list that was found.
set series {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst && [string match *rebuffer* [$load getName]]} {
            lappend series [$inst getName]
        }
    }
}
puts "rebuffer cells in series: [llength $series]"
if {[llength $series]} {
    remove_buffers {*}$series
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone"
    estimate_parasitics -placement
}

# DETAILED PLACEMENT
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report [open $report_dir/place_timing.txt w]
puts $report [format "wns_ns %.3f" [worst_slack -max]]
puts $report [format "tns_ns %.3f" [total_negative_slack -max]]
puts $report [format "target_wns_ns %.3f" $target_wns]
close $report
puts [exec cat $report_dir/place_timing.txt]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_design_area

# CHECKPOINT
write_db $build_dir/5_place.odb
