source flow/common.tcl
source flow/nlec_top/settings.tcl
pin_threads

set corner $::env(CORNER)
set ::clock_tree_built 1
read_corner_libs $corner $top_macros
read_liberty [partition_lib $corner]
read_db $::env(ODB)
read_spef $::env(SPEF)

# CONSTRAINTS
read_view_sdc $func_sdc $::env(VIEW_SDC)

# VIEW
write_timing_model -library_name nlec_top_$corner -cell_name $design $::env(OUT)
