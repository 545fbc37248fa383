yosys -import
package require json

source flow/common.tcl
source flow/nlec_top/settings.tcl

set design_file [open $::env(DESIGN_JSON)]
set design_spec [json::json2dict [read $design_file]]
close $design_file
set include_args {}
if {[dict exists $design_spec inc]} {
    foreach directory [dict get $design_spec inc] {
        lappend include_args -I $directory
    }
}

# LIBRARIES
set liberty [stdcell_lib slow]
read_liberty -lib $liberty
foreach macro [concat $top_macros $partition_macros] {
    read_liberty -lib [macro_lib $macro slow]
}
read_liberty -lib [partition_lib slow]
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

# ELABORATION
# The partition is a hardened block. Its own RTL file is left out, so slang takes the cell from its Liberty
# abstract, as it does for the SRAMs.
set files [lsearch -all -inline -not -exact [dict get $design_spec files] rtl/$partition.sv]
read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions {*}$include_args {*}$files
setattr -unset init
hierarchy -check -top $design

# HIERARCHY
# Each unit that the top instantiates keeps its module, so the floorplan finds its cells by instance name.
# Everything below a unit is flattened into it.
setattr -mod -set keep_hierarchy 1 $design/c:* %M

# COARSE SYNTHESIS
synth -top $design -run :fine
flatten
synth -top $design -run fine: -noabc
opt -purge

# CELL MAPPING
map_cells $liberty $dont_use_args $clock_period_ps

# NETLIST
set stat_libs [list -liberty $liberty -liberty [partition_lib slow]]
foreach macro $top_macros {
    lappend stat_libs -liberty [macro_lib $macro slow]
}
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
