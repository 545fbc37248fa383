source flow/common.tcl
source flow/nlec_port/settings.tcl
pin_threads

set ::clock_tree_built 1
load_stage $build_dir/5_1_grt.odb $flow_sdc $port_macros {slow fast}
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
}

# DETAILED ROUTE
route_detailed 5_2_drt {}

write_stage $build_dir 5_2_drt
