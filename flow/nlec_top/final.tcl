source flow/common.tcl
source flow/nlec_top/settings.tcl
pin_threads

set ::clock_tree_built 1
load_top_stage $build_dir/6_4_eco.odb $flow_sdc {slow fast}
set block [ord::get_db_block]

# FILL
# Plain fill cells only, because the kit's decap cells break M1.b. The diodes of the last antenna repair stand
# where the repair put them, so each belongs to the group of the region it stands in, or to none, or the
# placement check fails on them.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $antenna_cell} continue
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
filler_placement $fill_cells
supply_connections
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# FINAL VIEWS
# Database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_sdc $build_dir/6_final.sdc
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

# REPORTS
set prefix $report_dir/6_final
file delete ${prefix}_endpoints.txt ${prefix}_clock.txt
set summary [open $prefix.txt w]
puts $summary [corner_slack {slow fast}]
foreach corner {slow fast} {
    puts $summary [format "%-22s %.3f" flop_arrival_${corner}_ns [mean_clock_arrival core_clk $corner]]
}
close $summary
puts [exec cat $prefix.txt]
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 30 -format end >> ${prefix}_endpoints.txt
    report_checks -path_delay min -scenes $corner -group_path_count 30 -format end >> ${prefix}_endpoints.txt
    report_clock_skew -setup -scenes $corner >> ${prefix}_clock.txt
    report_clock_latency -scenes $corner >> ${prefix}_clock.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
report_design_area
