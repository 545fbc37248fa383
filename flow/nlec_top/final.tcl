source flow/common.tcl
source flow/nlec_top/settings.tcl
pin_threads

set ::clock_tree_built 1
load_top_stage $build_dir/6_5_fix.odb $flow_sdc {slow fast}
set block [ord::get_db_block]

# FILL AND FINAL VIEWS
# The diodes of the last antenna repair stand where the repair put them, so each belongs to the group of the
# region it stands in, or to none, or the placement check fails on them.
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

write_final_views

# REPORTS
set prefix $report_dir/6_final
set summary [open $prefix.txt w]
puts $summary [corner_slack {slow fast}]
foreach corner {slow fast} {
    puts $summary [format "%-22s %.3f" flop_arrival_${corner}_ns [mean_clock_arrival core_clk $corner]]
}
close $summary
puts [exec cat $prefix.txt]
stage_reports $prefix clock

# KIT VIEWS
# The partitions are timed with the views of their abstract, as everywhere in the top's flow.
source flow/kit_timing.tcl
set kit_views {}
foreach corner {slow fast} {
    dict set kit_views $corner [list [stdcell_lib $corner] [macro_lib $score_macro $corner] [partition_lib $corner]]
}
kit_report $kit_views
