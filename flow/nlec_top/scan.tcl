source flow/common.tcl
source flow/nlec_top/settings.tcl
pin_threads

read_corner_libs slow $top_macros
read_liberty [partition_lib slow]
read_db $build_dir/2_floorplan.odb
read_sdc_strict $func_sdc
set block [ord::get_db_block]

# SCAN FLOPS
# Each chain stays in one clock domain, so no lockup latch is needed. scan_replace must run before the grid.
set flop_masters [dict keys $scan_cells]
# The partitions' scan registers are left out of the top's chains.
proc domain_flops {clock} {
    set names {}
    foreach cell [all_registers -rise_clock $clock -edge_triggered] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[get_property $cell ref_name] in $::flop_masters && ![string match $::scan_stage_pattern $name]} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}
set core_flops [domain_flops core_clk]
set fabric_flops [domain_flops fabric_clk]
set stage_flops {}
foreach inst [$block getInsts] {
    if {[string match $scan_stage_pattern [$inst getName]]} {
        if {[[$inst getMaster] getName] ni $flop_masters} {
            error "scan register [$inst getName] is a [[$inst getMaster] getName], not a flop"
        }
        lappend stage_flops [$inst getName]
    }
}
# Four chains a partition, a register on each side.
set partition_count [llength [lsearch -all -exact [lmap inst [$block getInsts] {[$inst getMaster] getName}] $partition]]
if {$partition_count == 0 || [llength $stage_flops] != 8 * $partition_count} {
    error "[llength $stage_flops] partition scan registers, for $partition_count partitions"
}

set flop_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $flop_masters} {
        incr flop_count
    }
}
set clocked [expr {[llength $core_flops] + [llength $fabric_flops] + [llength $stage_flops]}]
if {$flop_count != $clocked} {
    error "[expr {$flop_count - $clocked}] flops are on no rising clock edge"
}
scan_replace

# CHAINS
# Flops are chained in name order here, and placement stitches the core chains again by location. A chain must not
# end on a synchronizer's first stage, so its last flop is one whose D comes from logic rather than from another
# flop, a port, a tie cell or a macro.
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

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc stitch {bit names} {
    set block [ord::get_db_block]
    set insts [lmap name $names {$block findInst $name}]
    set last [lindex [lsearch -all -exact [lmap inst $insts {fed_by_logic $inst}] 1] end]
    if {$last eq ""} {
        error "chain $bit: every flop is fed by a flop, a port or a tie"
    }
    set insts [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]

    set enable [port_net scan_en]
    set previous [port_net "scan_in\[$bit\]"]
    foreach inst $insts {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $previous
        }
    }

    # The RTL ties the top's scan outputs low. The tie is replaced by the last flop.
    set output [$block findBTerm "scan_out\[$bit\]"]
    $output disconnect
    $output connect $previous
    return [list [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}

# PARTITION SCAN REGISTERS
# A scan register passes its chain on in both modes: its scan input is its functional input, the scan pin or the
# partition's scan output.
foreach name $stage_flops {
    set inst [$block findInst $name]
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        error "scan register $name has no input"
    }
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect [port_net scan_en]
}

set half [expr {([llength $core_flops] + 1) / 2}]
set chains [list \
    [lindex $core_chains 0] [lrange $core_flops 0 [expr {$half - 1}]] \
    [lindex $core_chains 1] [lrange $core_flops $half end] \
    $fabric_chain $fabric_flops]

file mkdir $report_dir
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %7s  %-40s %s" chain flops first last]
foreach {bit names} $chains {
    lassign [stitch $bit $names] length first last
    puts $report [format "%-6s %7d  %-40s %s" "\[$bit\]" $length $first $last]
}
close $report
puts [exec cat $report_dir/scan_chains.txt]

# UNUSED TIES
foreach inst [$block getInsts] {
    foreach pin {L_HI L_LO} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
        break
    }
}

# CHECKPOINT
write_db $build_dir/3_scan.odb
