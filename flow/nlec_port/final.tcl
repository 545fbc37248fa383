source flow/common.tcl
source flow/nlec_port/settings.tcl
pin_threads

set ::clock_tree_built 1
load_stage $build_dir/5_3_eco.odb $flow_sdc $port_macros {slow fast}
set block [ord::get_db_block]

# FILL AND FINAL VIEWS
write_final_views

# REPORTS
set prefix $report_dir/6_final
set summary [open $prefix.txt w]
puts $summary [corner_slack {slow fast}]
close $summary
puts [exec cat $prefix.txt]
stage_reports $prefix clock

# KIT VIEWS
source flow/kit_timing.tcl
set kit_views {}
foreach corner {slow fast} {
    dict set kit_views $corner [list [stdcell_lib $corner] [macro_lib $bank_macro $corner]]
}
kit_report $kit_views
