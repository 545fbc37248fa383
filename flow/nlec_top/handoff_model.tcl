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
# The view leaves out the input drivers, because write_timing_model would count the clock port's driver into
# every arc. scan_en and scan_mode stay free, so that the view holds the shift arcs too.
set sdc_file [open $func_sdc]
set view_sdc "set ::flow_scan_enable_free 1\n"
foreach line [split [read $sdc_file] \n] {
    if {![string match set_driving_cell* $line]} {
        append view_sdc $line \n
    }
}
close $sdc_file
set sdc_file [open $::env(VIEW_SDC) w]
puts -nonewline $sdc_file $view_sdc
close $sdc_file
read_sdc_strict $::env(VIEW_SDC)

# VIEW
write_timing_model -library_name nlec_top_$corner -cell_name $design $::env(OUT)
