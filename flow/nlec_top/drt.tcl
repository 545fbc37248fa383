source flow/common.tcl
source flow/nlec_top/settings.tcl
pin_threads

set ::clock_tree_built 1
load_top_stage $build_dir/6_2_grt.odb $flow_sdc {slow fast}
if {![grt::have_routes]} {
    error "6_2_grt.odb holds no global route"
}

# DETAILED ROUTE
# Each diode is legalized into the region that it stands in.
route_detailed 6_3_drt legalize_diodes

write_stage $build_dir 6_3_drt
