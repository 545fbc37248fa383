set design nlec_port
set build_dir build/nlec_port
set report_dir $build_dir/reports

set bank_macro RM_IHPSG13_2P_256x32_c2_bm_bist
set port_macros [list $bank_macro]

# SYNTHESIS
set clock_period_ps 7500
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# CONSTRAINTS
# The flow times func with scan_en left free, so that shift paths are repaired too.
set flow_sdc constraints/nlec_port.flow.sdc
set func_sdc constraints/nlec_port.func.sdc
set shift_sdc constraints/nlec_port.shift.sdc

# FLOORPLAN
set target_utilization 0.54
# Clock tree, timing repair and hold delay cells, over the scan netlist.
set cell_growth 1.10
# Core width over height, from the planned 1,640 x 950 um core.
set core_aspect [expr {1640.0 / 950.0}]
set core_margin 10.0
set frozen_core {1612.32 933.66}
set bank_halo 10.0

# Pin groups along the south edge, from west to east.
set pin_groups {
    transmit      {tx_code tx_valid}
    error         {err_data err_valid}
    replica       {rep_data rep_valid}
    configuration {cfg_req cfg_write cfg_addr cfg_wdata cfg_lag cfg_ack cfg_err cfg_rdata}
    command       {cmd_valid cmd_lane cmd_addr cmd_delays cmd_order}
    response      {rsp_valid rsp_code rsp_free}
    test          {clk rst_n scan_en scan_mode scan_in scan_out}
}
set pin_layers {Metal2 Metal4}
set pin_pitch 0.96
set pin_group_gap 4.8
set pin_size {0.20 1.00}

# POWER GRID
set rail_width 0.44
set strap_width 2.0
# Metal5 over the banks: every supply region of a bank (VDD! is 47 um tall) is crossed by at least one strap of
# its net. An offset of 7.5 um puts one strap over the end of a Metal4 supply shape, where no via fits (PDN-0110).
set strap_pitch 30.0
set strap_offset 4.0
set supply_pin_width 4.0
set supply_pin_pitch 50.0

# SCAN
set scan_chains 4
# First stages of nlec_sync (stage1) and nlec_reset_sync (stage[0]), by register name. Brackets in instance names
# may be escaped.
set sync_first_stage {\.(stage1(\\?\[[0-9]+\\?\])?|stage\\?\[0\\?\]|stage)_reg$}

# PLACEMENT
set place_density 0.60
# Setup repair aims 0.3 ns above zero. The final database, extracted with the slow corner's 1.12 capacitance
# scaling, read 0.31 ns worse than the same database on nominal parasitics, and repair to zero left the
# partition 0.155 ns short on the kit's views (release-2).
set setup_margin 0.30
# Electrical repair at placement and global route stays 20% inside every slew limit. The banks' inputs allow
# 0.595 ns at the slow corner, and one 290 um net to B_DIN doubled its capacitance from global to detailed route.
set slew_margin 20
set target_wns -0.375

# CLOCK TREE
# Liberty's fanout limit of 8 holds on the clock too, so a leaf buffer drives at most 8 sinks.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
# The banks' clock pins lead the flops' mean arrival by this much at the slow corner.
set bank_clock_lead 0.5
set bank_clock_buffer sg13g2_buf_8
set bank_clock_leaf_delay 0.15
set bank_clock_reach 450.0
set bank_clock_delay_cell sg13g2_dlygate4sd1_1
set hold_margin 0.05

# ROUTING
set antenna_cell sg13g2_antennanp
set congestion_iterations 50
set antenna_iterations 5
set route_end_iteration 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
