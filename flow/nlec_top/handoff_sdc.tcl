source flow/common.tcl
source flow/nlec_top/settings.tcl
pin_threads

set mode $::env(MODE)
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set corners {slow typ fast}

# The port delays are measured from the mean clock arrival of the built tree at every corner, so each corner's
# parasitics are read before the constraints.
set ::clock_tree_built 1
read_corner_libs $corners $top_macros
foreach corner $corners {
    read_liberty -corner $corner [partition_lib $corner]
}
read_db $::env(ODB)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
read_sdc_strict $sdc

write_sdc $::env(OUT)
