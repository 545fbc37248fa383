source flow/common.tcl
source flow/nlec_port/settings.tcl
pin_threads

set corner $::env(CORNER)
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

set stage $::env(STAGE)
if {![regexp {^[23]_} $stage]} {
    set ::clock_tree_built 1
}
read_corner_libs $corner $port_macros
read_db $build_dir/$stage.odb

# CONSTRAINTS
read_view_sdc $func_sdc $abstract_dir/nlec_port_$corner.sdc
kit_parasitics
if {[file exists $build_dir/${stage}_$corner.spef]} {
    read_spef $build_dir/${stage}_$corner.spef
} elseif {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
} else {
    estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name nlec_port_$corner -cell_name $design $abstract_dir/nlec_port_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/nlec_port.lef
}

# CLOCK INSERTION
# The mean clock arrival at the registers after the clock pin, from which the port budgets count. The top's tree
# brings the pin this much ahead of the top's own registers.
set insertion [open $abstract_dir/nlec_port_$corner.insertion w]
puts $insertion [format "%.4f" [mean_clock_arrival core_clk]]
close $insertion
