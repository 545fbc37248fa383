source flow/common.tcl
source flow/nlec_top/settings.tcl
pin_threads

read_db $build_dir/3_scan.odb
set block [ord::get_db_block]

# SUPPLIES
supply_connections
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Metal1 rails under the standard cells join TopMetal1 straps by stacked vias, and TopMetal2 straps run across the
# whole die. The fuse keep-out and the partitions block TopMetal1, so those straps end at their edges and only
# TopMetal2 crosses the keep-out.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing -pitch $tm1_pitch \
    -offset [expr {$tm1_pitch / 4.0}]
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing -pitch $tm2_pitch \
    -offset [expr {$tm2_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Metal5 runs parallel to the rails, so its straps form a grid of their own that joins TopMetal1 only. In the top
# grid they would stand between the rails and TopMetal1 and leave most rails without a via.
# Each strap is centred on a row, halfway between two rails. The rails' via stacks pass through Metal5, and pdngen
# does not check them against the straps of another grid. Straps at a free pitch crossed the rails, so stacks met a
# strap of the other net on Metal5 (a VDD to VSS short and M5.b) or added TopVia1 cuts to its own (TV1.a, TV1.b)
# in signoff-1.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set row_south [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set core_south [[$block getCoreArea] yMin]
set metal5_pitch [expr {$metal5_pitch_rows * $row_height}]
set metal5_spacing [expr {$metal5_pair_rows * $row_height - $metal5_width}]
set metal5_offset [expr {[ord::dbu_to_microns [expr {$row_south - $core_south}]] \
    + ($metal5_pitch_rows / 4 + 0.5) * $row_height}]
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer Metal5 -width $metal5_width -spacing $metal5_spacing -pitch $metal5_pitch \
    -offset $metal5_offset
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# PARTITIONS
# Each partition brings its own grid up to TopMetal1 supply pins, which the top's TopMetal2 straps join by vias.
define_pdn_grid -name partitions -macro -cells $partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SCORE TABLES
# Metal5 straps cross the tables' Metal4 supply pins and join the TopMetal1 straps above.
define_pdn_grid -name tables -macro -cells $score_macro -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid tables -layer Metal5 -width $table_strap_width -pitch $table_strap_pitch \
    -offset [expr {$table_strap_pitch / 4.0}]
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

pdngen

# CHECKPOINT
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $build_dir/4_pdn.odb
