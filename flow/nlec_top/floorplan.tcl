source flow/common.tcl
source flow/nlec_top/settings.tcl
pin_threads

# DESIGN
read_kit_lefs $top_macros
read_lef $partition_lef
read_corner_libs slow $top_macros
read_liberty [partition_lib slow]
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# DIE
# The die follows the partition's outline, as its abstract gives it.
set master [[ord::get_db] findMaster $partition]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]
set die_width [snap [expr {$west_margin + 2 * $partition_width + $partition_channel + $column_width}] $site_width]
set die_height [snap [expr {2 * ($partition_height + $edge_margin) + $strip_height}] 0.01]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
kit_tracks
puts [format "die %.2f x %.2f um, partition %.2f x %.2f um" $die_width $die_height $partition_width $partition_height]

# PARTITIONS
# The north pair is placed R0 and the south pair MX, so every pin edge faces the strip.
set west_x $west_margin
set east_x [expr {$west_margin + $partition_width + $partition_channel}]
set south_y $edge_margin
set strip_y [expr {$edge_margin + $partition_height}]
set north_y [expr {$strip_y + $strip_height}]
set partition_places [list \
    u_port0 $west_x $north_y R0 \
    u_port1 $west_x $south_y MX \
    u_port2 $east_x $north_y R0 \
    u_port3 $east_x $south_y MX]
foreach {name x y orientation} $partition_places {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# SCORE TABLES
# A block of two rows of two at the strip's east end, beside the east column. The south row is MX and the north
# row R0, so all their pins face a channel between the rows that opens west into the scorer's region, and the
# tables' buses stay out of the bands that carry the buses to the east partitions. The strip west of the block
# keeps every layer free for the nets between its halves and to the west partitions' pins. A single row across
# the strip left only its gaps and TopMetal1 for those nets (top-route-1), and pins facing the bands overflowed
# the north band at the block's corner (top-route-4).
set tables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $score_macro} {
        lappend tables [$inst getName]
    }
}
set tables [lsort -dictionary $tables]
if {[llength $tables] != 4} {
    error "found [llength $tables] score tables, not 4"
}
set table_master [[ord::get_db] findMaster $score_macro]
set table_width [ord::dbu_to_microns [$table_master getWidth]]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
set strip_west [expr {$core_margin + $west_region_width}]
set strip_east [expr {$die_width - $column_width}]
set table_east [snap [expr {$strip_east - $table_gap / 2.0}] $site_width]
set table_west [snap [expr {$table_east - 2 * $table_width - $table_gap}] $site_width]
set strip_middle [expr {$strip_y + $strip_height / 2.0}]
set table_south [snap [expr {$strip_middle - $table_row_gap / 2.0 - $table_height}] $row_height]
set table_north [snap [expr {$strip_middle + $table_row_gap / 2.0}] $row_height]
set east_column_x [snap [expr {$table_west + $table_width + $table_gap}] $site_width]
set table_places [list \
    [lindex $tables 0] $table_west $table_south MX \
    [lindex $tables 1] $east_column_x $table_south MX \
    [lindex $tables 2] $table_west $table_north R0 \
    [lindex $tables 3] $east_column_x $table_north R0]
foreach {name x y orientation} $table_places {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
set table_top [expr {$table_north + $table_height}]
puts [format "score tables: x %.2f to %.2f um, y %.2f to %.2f um" $table_west $table_east $table_south $table_top]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# The rows left in the gap between the two columns are removed: they are too narrow for a TopMetal1 strap of each
# net and no table pin faces them. The channel between the rows keeps its rows for the tables' buffers.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [um [expr {$table_west - $macro_halo}]] && [$box xMax] <= [um [expr {$table_east + $macro_halo}]]
            && [$box yMax] > [um [expr {$table_south - $macro_halo}]]
            && [$box yMin] < [um [expr {$table_top + $macro_halo}]]} {
        odb::dbRow_destroy $row
    }
}

# FUSE KEEP-OUT
# No cell, macro or signal wire enters the south-east corner: its rows are removed and every signal layer is
# blocked. A placement blockage is left out, because global placement counts one against every region.
set keepout [list [expr {$die_width - $keepout_size}] 0 $die_width $keepout_size]
foreach layer $signal_layers {
    create_obstruction -region $keepout -layer $layer
}
set keepout_west [um [expr {[lindex $keepout 0] - $macro_halo}]]
set site_dbu [um $site_width]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [um $keepout_size] || [$box xMax] <= $keepout_west} continue
    lassign [$row getOrigin] x y
    set name [$row getName]
    set site_master [$row getSite]
    set orient [$row getOrient]
    set sites [expr {($keepout_west - $x) / $site_dbu}]
    odb::dbRow_destroy $row
    if {$sites * $site_dbu >= [um $row_min_width]} {
        odb::dbRow_create $block $name $site_master $x $y $orient HORIZONTAL $sites $site_dbu
    }
}

# Top signals and the top's Metal5 and TopMetal1 straps stay off the partitions. The obstructions cover the whole
# outline, margins included, and TopMetal2 stays free for the straps that feed the partitions' supply pins. The
# abstract blocks Metal1 to Metal4 only over the core, and top wires ran up to 8.2 um into the open margins of
# u_port2 (bus table check on top-route-7), so those layers are blocked too, but for a band along the edge where
# the pins reach 1 um in.
foreach {name x y orientation} $partition_places {
    set box [[$block findInst $name] getBBox]
    set outline [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    foreach layer {Metal5 TopMetal1} {
        create_obstruction -layer $layer -region $outline
    }
    lassign $outline x1 y1 x2 y2
    set inner [list [expr {$x1 + $pin_band}] [expr {$y1 + $pin_band}] [expr {$x2 - $pin_band}] [expr {$y2 - $pin_band}]]
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
        create_obstruction -layer $layer -region $inner
    }
}

# SYNTHESIS BUFFERS
remove_buffers

# PINS
# Ports, bit by bit, in the order of a group's bus names, most significant bit first.
proc group_bits {names} {
    set bits {}
    foreach name $names {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set port_name [$bterm getName]
            if {$port_name eq $name} {
                lappend found [list 0 $port_name]
            } elseif {[regexp "^$name\\\[(\[0-9\]+)\\\]\$" $port_name -> index]} {
                lappend found [list $index $port_name]
            }
        }
        if {![llength $found]} {
            error "pin group: no port $name"
        }
        foreach entry [lsort -integer -decreasing -index 0 $found] {
            lappend bits [lindex $entry 1]
        }
    }
    return $bits
}

# West edge: the port groups fill the strip's height, north to south, on Metal3 tracks.
set west_bits {}
foreach {group names} $west_groups {
    lappend west_bits [group_bits $names]
}
set west_count [llength [concat {*}$west_bits]]
set gap [expr {($strip_height - 2 * $macro_halo - $west_count * $west_pitch) / ([llength $west_bits] + 1)}]
set y [expr {$north_y - $macro_halo - $gap}]
set west_pin_x [expr {[lindex $west_pin_size 0] / 2.0}]
foreach bits $west_bits {
    foreach bit $bits {
        place_pin -pin_name $bit -layer $west_layer -location [list $west_pin_x [snap $y 0.42]] \
            -pin_size $west_pin_size
        set y [expr {$y - $west_pitch}]
    }
    set y [expr {$y - $gap}]
}

# North edge: over the east column, west to east, alternating Metal2 and Metal4.
set x [expr {$die_width - $column_width + $pin_group_gap}]
set north_pin_y [expr {$die_height - [lindex $north_pin_size 1] / 2.0}]
set index 0
foreach {group names} $north_groups {
    foreach bit [group_bits $names] {
        set layer [lindex $north_layers [expr {$index % 2}]]
        place_pin -pin_name $bit -layer $layer -location [list [snap $x 0.48] $north_pin_y] \
            -pin_size $north_pin_size
        set x [expr {$x + $north_pitch}]
        incr index
    }
    set x [expr {$x + $pin_group_gap}]
}
if {$x > $die_width - $core_margin} {
    error "north pins overrun the column by [expr {$x - $die_width + $core_margin}] um"
}

# UNIT REGIONS
# Each unit's cells are held in a region. Global placement reads a region through its group.
proc hold_in_region {name boxes patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box {um $value}] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    set group [odb::dbGroup_create $region $name]
    foreach pattern $patterns {
        set count 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
                $group addInst $inst
                incr count
            }
        }
        if {$count == 0} {
            error "region $name: no instance matches $pattern"
        }
        puts [format "region %s: %d cells of %s" $name $count $pattern]
    }
}

# The west registers fill the strip's west end but for a gap at the clock and reset pins, where their input
# buffers and the core reset synchronizer go.
set clock_low $die_height
set clock_high 0
foreach name [dict get $west_groups clock] {
    foreach pin [[$block findBTerm $name] getBPins] {
        set box [$pin getBBox]
        set clock_low [expr {min($clock_low, [ord::dbu_to_microns [$box yMin]])}]
        set clock_high [expr {max($clock_high, [ord::dbu_to_microns [$box yMax]])}]
    }
}
set west_south [list $core_margin [expr {$strip_y + $macro_halo}] $strip_west [expr {$clock_low - $clock_gap}]]
set west_north [list $core_margin [expr {$clock_high + $clock_gap}] $strip_west [expr {$north_y - $macro_halo}]]
hold_in_region west_registers [list $west_south $west_north] $west_unit_patterns

set core_top [expr {$die_height - $core_margin}]
set column_west [expr {$die_width - $column_width + $macro_halo}]
hold_in_region ahb_slave \
    [list [list $column_west [expr {$core_top - $ahb_region_height}] [expr {$die_width - $core_margin}] $core_top]] \
    $ahb_unit_patterns
# The scorer and the register block share a region west of the tables, from the west registers to the tables and
# as tall as the block, so that the bands north and south of it stay free for the buses to the east partitions
# and their repeaters. The placers keep other cells out of a region, and a region across the strip's full height
# stopped legalization (DPL-0017). A region 1,300 um wide held its cells at 72.5% and detailed routing did not
# converge in it (top-route-2).
hold_in_region scorer_registers \
    [list [list [expr {$strip_west + $macro_halo}] [expr {$table_south - $macro_halo}] \
        [expr {$table_west - $macro_halo}] [expr {$table_top + $macro_halo}]]] \
    $strip_unit_patterns

# CHECKPOINT
report_design_area
write_db $build_dir/2_floorplan.odb
