set design nlec_top
set build_dir build/nlec_top
set report_dir $build_dir/reports

set score_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set top_macros [list $score_macro]
set partition nlec_port
# The partition's banks are named only so that its RTL, which the top's file list carries, elaborates.
set partition_macros {RM_IHPSG13_2P_256x32_c2_bm_bist}

# The partition's abstract, or the stand-in until the partition flow has written one.
set abstract_dir $::env(PORT_ABSTRACT)
set partition_lef $abstract_dir/$partition.lef
proc partition_lib {corner} {
    return $::abstract_dir/${::partition}_$corner.lib
}

# SYNTHESIS
set clock_period_ps 7500
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# CONSTRAINTS
set func_sdc constraints/nlec_top.func.sdc
# Placement and the stages after it time func with scan_en left free, so that shift paths are repaired too.
set flow_sdc constraints/nlec_top.flow.sdc
set shift_sdc constraints/nlec_top.shift.sdc

# FLOORPLAN
# Die width: west margin, two partitions and the channel between them, and the east column. Die height: two
# partitions, the central strip and a margin north and south.
set west_margin 40.0
set partition_channel 40.0
set column_width 320.0
set strip_height 500.0
set edge_margin 20.0
set core_margin 10.0

set table_gap 40.0                      ;# between the two columns of score tables
# The tables' pins face a channel between the rows, which holds their capture flops. At 100 um, global routing
# overflowed at the pin edges once the flops stood there (top-route-8 and 9).
set table_row_gap 120.0
set macro_halo 8.0
set pin_band 2.0                        ;# open band inside each partition outline, for its pins
set row_min_width 20.0
set west_region_width 100.0
set clock_gap 20.0
set ahb_region_height 300.0
set keepout_size 300.0

# Pins on the west edge, north to south. Each port's group reads inputs first, then the replica.
set west_groups {
    p0    {p0_tx_code p0_tx_valid p0_err_data p0_err_valid p0_rep_data p0_rep_valid}
    p2    {p2_tx_code p2_tx_valid p2_err_data p2_err_valid p2_rep_data p2_rep_valid}
    clock {clk rst_n}
    p3    {p3_tx_code p3_tx_valid p3_err_data p3_err_valid p3_rep_data p3_rep_valid}
    p1    {p1_tx_code p1_tx_valid p1_err_data p1_err_valid p1_rep_data p1_rep_valid}
}
set west_layer Metal3
set west_pitch 2.52                     ;# six Metal3 tracks
set west_pin_size {0.80 0.28}

# Pins on the north edge over the east column, west to east.
set north_groups {
    scan   {scan_in scan_out scan_en scan_mode}
    fabric {fclk frst_n}
    ahb_in {hsel htrans hwrite hsize hready haddr hwdata}
    ahb_out {hrdata hreadyout hresp}
}
set north_layers {Metal2 Metal4}
set north_pitch 1.92                    ;# four Metal2 tracks, alternating layers
set north_pin_size {0.28 0.80}
set pin_group_gap 10.0

# Units of the top, by instance name, and where they are held.
set west_unit_patterns {g_port_regs*}
set ahb_unit_patterns {u_ahb/*}
set strip_unit_patterns {u_scorer/* u_regs/*}

# Signals route up to TopMetal1, TopMetal2 carries power only.
set top_signal_layer_max TopMetal1
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# POWER GRID
# TopMetal2 straps are 10 um wide with 10 um between VDD and VSS, twice the 5 um that TM2.bR asks of lines wider
# than 5 um that run side by side for over 50 um. A pair every 100 um across the 3.7 mm die, fed at both ends,
# drops about 4 mV at its middle for its 6 mA share of 0.35 W, against the top's 1% (12 mV). TopMetal1 straps
# every 30 um give the rails a via stack every 15 um. With 60 um, the rails dropped 1.5% at that power.
set tm2_width 10.0
set tm2_spacing 10.0
set tm2_pitch 100.0
set tm1_width 4.0
set tm1_spacing 4.0
set tm1_pitch 30.0
# Metal5 straps keep to the middle of a row, so their pitch and the step from VSS to VDD are whole rows. Wider
# than 2.7 um, a strap would come within 0.21 um of the rails' via pads.
set metal5_width 2.0
set metal5_pair_rows 1                  ;# VSS strap to VDD strap, 3.78 um
set metal5_pitch_rows 8                 ;# 30.24 um
set rail_width 0.44
# The score tables' supply pins stand 38.8 um tall at their south edge, so straps 12 um apart cross each of them
# three times.
set table_strap_width 2.0
set table_strap_pitch 12.0

# SCAN
# scan_in[16] and [17] feed the top's two core chains, scan_in[18] its fabric chain.
set core_chains {16 17}
set fabric_chain 18
# Each partition's chains pass through the top's scan registers on both sides of the partition (nlec_scan_stage).
# Those flops belong to the partitions' chains, not the top's, and stand beside the partition's scan pins.
set scan_stage_pattern {g_scan_stage*}
# How far the scan registers stand from the partition's pin edge, beyond the halo.
set scan_stage_offset 4.0

# PLACEMENT
# The scorer's cells packed to 80 to 86% in 100 um bins at a density of 0.80, and detailed routing stalled there
# with about 7,400 Metal2 shorts and spacing faults (top-route-2). The partition places at 0.60 and routes clean.
set place_density 0.65
# Each table's capture flops stand this far from its pin edge, beyond the halo, in the channel between the rows.
set capture_offset 12.0
set join_reach 100.0
set max_wire_length 500
set target_wns -0.375

# CLOCK TREE
# Liberty's fanout limit of 8 binds the clock too, so a leaf buffer drives at most 8 sinks.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
# The score tables' clock pins lead the flops' mean arrival by this much at the slow corner, as the banks' do in
# the partition, to shorten the read path and ease the tables' input hold.
set table_clock_lead 0.5
# A buf_8 leaf left u_table3's A_CLK at 0.387 ns of slew at the fast corner, where the table allows 0.38 (signoff-1).
set table_clock_buffer sg13g2_buf_16
set table_clock_leaf_delay 0.15
# Buffers ahead of the early partitions' clock pins, each about 0.1 ns at the slow corner.
set partition_clock_buffer sg13g2_buf_8
set partition_clock_buffers 12
# Clock gates and table leaves are moved to tree buffers no further than this.
set clock_reach 600.0
set clock_split_buffer sg13g2_buf_8
set table_clock_reach 1500.0
# Setup repair aims 0.3 ns above zero. The final database, extracted with the slow corner's 1.12 capacitance
# scaling, read 0.31 ns worse than the same database on nominal parasitics, and with this margin the top read
# +0.195 ns at slow on the kit's views and +0.327 ns in sign-off (release-4).
set setup_margin 0.30
set hold_margin 0.05

# ROUTING
set antenna_cell sg13g2_antennanp
set congestion_iterations 50
set antenna_iterations 5
set route_end_iteration 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SESSION
# Both corners with the partition's view of each, the given checkpoint and constraints, and the top's layers.
proc load_top_stage {odb sdc corners} {
    read_corner_libs $corners $::top_macros
    if {[llength $corners] == 1} {
        read_liberty [partition_lib [lindex $corners 0]]
    } else {
        foreach corner $corners {
            read_liberty -corner $corner [partition_lib $corner]
        }
    }
    read_db $odb
    read_sdc_strict $sdc
    kit_parasitics
    kit_routing_layers
    set_routing_layers -signal $::signal_layer_min-$::top_signal_layer_max
}

# REGION MEMBERS
# The placers keep every cell outside a unit's group out of its region, so the cells that repair adds among a
# unit's cells join its group before each legalization. A cell joins when all its loads are in that group, or, for
# a cell that drives only ports, when its drivers are. Buffers on nets that span several units stay free, and so do
# the cells placed beside the score tables.
proc group_of {cells} {
    set groups {}
    foreach cell $cells {
        set group [$cell getGroup]
        if {$group eq "NULL"} {
            return ""
        }
        dict set groups [$group getName] $group
    }
    if {[dict size $groups] != 1} {
        return ""
    }
    return [lindex [dict values $groups] 0]
}

# A cell far from the region stays free, because legalization cannot move it that far.
proc near_region {inst group} {
    lassign [$inst getLocation] x y
    set margin [ord::microns_to_dbu $::join_reach]
    foreach box [[$group getRegion] getBoundaries] {
        if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin
                && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
            return 1
        }
    }
    return 0
}

proc join_regions {} {
    set block [ord::get_db_block]
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
            if {[odb::dbBoolProperty_find $inst beside_table] ne "NULL"} continue
            if {[string match spare_* [$inst getName]]} continue
            set loads {}
            set drivers {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} continue
                    if {[$iterm isOutputSignal] && [$other isInputSignal]} {
                        lappend loads [$other getInst]
                    } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
                        lappend drivers [$other getInst]
                    }
                }
            }
            set group [group_of [expr {[llength $loads] ? $loads : $drivers}]]
            if {$group ne "" && [near_region $inst $group]} {
                $group addInst $inst
                incr joined
                set changed 1
            }
        }
    }
    puts "join_regions: $joined cells joined a unit's group"
}

# ANTENNA DIODES
# repair_antennas places its diodes with no regard to regions, and one that stands across a region's edge stops the
# placement check (DPL-0033, top-route-7). Each new diode takes the group of the region that holds its origin, and
# the diodes alone are legalized, every other cell locked, before the router sees them. Global routing follows the
# diodes that move.
proc legalize_diodes {} {
    global_route -start_incremental
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::antenna_cell} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
            continue
        }
        lassign [$inst getLocation] x y
        set home NULL
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    set home [lindex [$region getGroups] 0]
                }
            }
        }
        if {[$inst getGroup] ne $home} {
            if {[$inst getGroup] ne "NULL"} {
                [$inst getGroup] removeInst $inst
            }
            if {$home ne "NULL"} {
                $home addInst $inst
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
}

# PARTITION CLOCK PINS
# A partition's port budgets count from the mean clock arrival at its registers, and the top's from the mean at the
# top's registers, so the two means must agree. The partition's abstract gives its registers' mean arrival after its
# clock pin for each corner. Each pin's target is the top's mean less that insertion at the slow corner, and buffers
# ahead of an early pin bring it to the target or up to one buffer after it. A pin can only be made later. A pin left
# 0.02 ns early took the top's whole hold share on u_port0's answer outputs, which read -0.010 ns in flat timing
# (signoff-4), while its inputs kept at least 0.105 ns. Routed, the pins came
# 0.3 to 0.5 ns earlier than the tree's estimate, and the partitions' registers up to 0.63 ns ahead of the top's
# (flat timing of signoff-1), so the ECO stage aligns them again on the extracted wires.
proc partition_insertion {corner} {
    set file $::abstract_dir/${::partition}_$corner.insertion
    if {![file exists $file]} {
        error "no clock insertion of the partition at the $corner corner: $file"
    }
    set channel [open $file]
    set value [string trim [read $channel]]
    close $channel
    if {![string is double -strict $value]} {
        error "$file: not a number: $value"
    }
    return $value
}

proc align_partition_clocks {tag update} {
    set block [ord::get_db_block]
    set target [expr {[mean_clock_arrival core_clk slow] - [partition_insertion slow]}]
    puts [format "partition clock pins: target %.3f ns at slow" $target]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::partition} {
            lappend names [$inst getName]
        }
    }
    foreach name [lsort $names] {
        set pin_box [[[$block findInst $name] findITerm clk] getBBox]
        set location [list [ord::dbu_to_microns [$pin_box xCenter]] [ord::dbu_to_microns [$pin_box yCenter]]]
        set step 0
        while {[get_property [get_pins $name/clk] arrival_max_rise] < $target && $step < $::partition_clock_buffers} {
            incr step
            insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $::partition_clock_buffer -location $location \
                -buffer_name ${name}_clock_$tag$step -net_name ${name}_clock_$tag$step
            eval $update
        }
        puts [format "%s: clock pin at %.3f ns after %d buffers" $name \
            [get_property [get_pins $name/clk] arrival_max_rise] $step]
    }
}

# EDGE DIODES
# Neither the partition's abstract nor check_antennas sees the metal inside a partition or a table, so a top net
# across a block's edge can break the kit's antenna rule in the GDS while check_antennas passes: the wire inside
# the partition joins its driver only on a higher metal, and a table's own pin wire takes up to 41% of the limit.
# A diode goes beside each input pin of a partition or a score table, just outside the halo on the pin's side, and
# beside each gate that a partition output drives, where none stands on that net within edge_diode_reach. The
# routed repair adds cells on these nets, and insert_buffer moves a diode with the loads that it buffers, so the
# repair calls this again after its edits. A diode that lands in a unit's region joins that unit's
# group, or legalization would push it out. Returns the count of diodes placed.
set edge_diode_reach 12.0
proc edge_diodes {prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_cell]
    set margin [ord::microns_to_dbu [expr {$::macro_halo + $::row_height}]]
    set reach [ord::microns_to_dbu $::edge_diode_reach]
    set placed 0
    # Diodes already on a net, with their locations.
    set existing {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::antenna_cell} continue
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL"} {
            dict lappend existing [$net getName] [$inst getLocation]
        }
    }
    set sites {}
    foreach inst [$block getInsts] {
        set kind [[$inst getMaster] getName]
        if {$kind ne $::partition && $kind ne $::score_macro} continue
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                set pin [$iterm getBBox]
                if {[$pin yCenter] - [$outline yMin] < [$outline yMax] - [$pin yCenter]} {
                    set y [expr {[$outline yMin] - $margin}]
                } else {
                    set y [expr {[$outline yMax] + $margin}]
                }
                lappend sites [list $net [$pin xCenter] $y]
            } elseif {[$iterm isOutputSignal] && $kind eq $::partition} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_inst [$load getInst]
                    if {[[$load_inst getMaster] isBlock] || [[$load_inst getMaster] getName] eq $::antenna_cell} continue
                    lassign [$load_inst getLocation] x y
                    lappend sites [list $net $x $y]
                }
            }
        }
    }
    foreach site $sites {
        lassign $site net x y
        set covered 0
        foreach location [expr {[dict exists $existing [$net getName]] ? [dict get $existing [$net getName]] : {}}] {
            lassign $location dx dy
            if {abs($dx - $x) + abs($dy - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {$covered} continue
        set name $prefix$placed
        while {[$block findInst $name] ne "NULL"} {
            set name ${name}_
        }
        set diode [odb::dbInst_create $block $master $name]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    [lindex [$region getGroups] 0] addInst $diode
                    break
                }
            }
            if {[$diode getGroup] ne "NULL"} break
        }
        dict lappend existing [$net getName] [list $x $y]
        incr placed
    }
    return $placed
}
