source flow/common.tcl
source flow/nlec_port/settings.tcl
pin_threads

read_kit_lefs $port_macros
read_corner_libs slow $port_macros
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc_strict $flow_sdc
kit_parasitics
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# AREA
# The outline comes from the netlist as it will be placed: without the buffers that ABC added, with one tie cell for
# every tied pin, every flop replaced by its scan twin, and the planned growth for the tree and repair.
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
set scan_growth 0.0
set tie_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match sg13g2_buf_* $name]} {
        set buffer_area [expr {$buffer_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_cells $name]} {
        set twin [$db findMaster [dict get $scan_cells $name]]
        set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / double($micron * $micron) - $area}]
    }
    if {[string match sg13g2_tie* $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        set tie_area [expr {$tie_area + ($loads - 1) * $area}]
    }
}
set placed_area [expr {($cell_area + $scan_growth + $tie_area) * $cell_growth}]
set core_target [expr {($placed_area + $macro_area) / $target_utilization}]

# OUTLINE
# The core keeps the planned aspect and is rounded up to whole sites and rows. The margin is rounded up to whole
# sites and rows too, because rows start on the row grid of the die. The outline then stays on the 0.48 x 0.42 um
# track grid in every orientation at the top.
set core_width [expr {ceil(sqrt($core_target * $core_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_target / $core_width / $row_height) * $row_height}]

# The outline was frozen with the RTL at 1,632.48 x 956.34 um, and the top's floorplan is drawn around it, so the
# core stays at its frozen size and the derivation gives the utilization that the netlist reaches in it. Derived
# again, the outline grew to 1,633.92 x 960.12 um with STATUS bit 2 and the overrun repair, over the die area goal.
lassign $frozen_core core_width core_height
set margin_x [expr {ceil($core_margin / $site_width - 1e-9) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height - 1e-9) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]

set derivation [open $report_dir/floorplan.txt w]
foreach {label value} [list \
        "standard cells without ABC buffers" $cell_area \
        "ABC buffers (removed)" $buffer_area \
        "tie cells added by fanout repair" $tie_area \
        "scan flops over plain flops" $scan_growth \
        "growth factor (tree, repair, hold)" $cell_growth \
        "standard cells as placed, estimate" $placed_area \
        "banks" $macro_area \
        "target utilization" $target_utilization \
        "core area target" $core_target \
        "core aspect" $core_aspect \
        "core width" $core_width \
        "core height" $core_height \
        "core area" [expr {$core_width * $core_height}] \
        "utilization at the estimate" [expr {($placed_area + $macro_area) / ($core_width * $core_height)}] \
        "margin x" $margin_x \
        "margin y" $margin_y \
        "die width" $die_width \
        "die height" $die_height] {
    puts $derivation [format "%-40s %14.3f" $label $value]
}
close $derivation
puts [exec cat $report_dir/floorplan.txt]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
kit_tracks

# TIE CELLS AND ABC BUFFERS
# Every buffer in the netlist is ABC's at this point, so remove_buffers runs without a list.
foreach tie [list $tie_lo_cell $tie_hi_cell] {
    lassign $tie cell pin
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$pin
}
remove_buffers

# BANKS
# Bank i serves lane i. B0 and B1 lie in the north corners with their pins facing south, B2 and B3 (with four
# lanes) in the south corners mirrored, so that every bank's pins face the centre of the core.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_macro} continue
    if {![regexp {u_bank([0-3])} [$inst getName] -> index] || [dict exists $banks $index]} {
        error "bank [$inst getName] has no index of its own"
    }
    dict set banks $index $inst
}
set bank_count [dict size $banks]
if {$bank_count < 3 || [lsort -integer [dict keys $banks]] ne [lrange {0 1 2 3} 0 [expr {$bank_count - 1}]]} {
    error "expected banks 0 to 2 or 0 to 3 of $bank_macro, found [dict keys $banks]"
}
set bank_master [$db findMaster $bank_macro]
set bank_width [expr {[$bank_master getWidth] / double($micron)}]
set bank_height [expr {[$bank_master getHeight] / double($micron)}]
set bank_places [list \
    0 [list $core_llx [expr {$core_ury - $bank_height}] R0] \
    1 [list [expr {$core_urx - $bank_width}] [expr {$core_ury - $bank_height}] R0] \
    2 [list $core_llx $core_lly MX] \
    3 [list [expr {$core_urx - $bank_width}] $core_lly MX]]
dict for {index inst} $banks {
    lassign [dict get $bank_places $index] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# HALOS
# Rows end a halo away from every bank, and a placement blockage covers the bank and its halo, so that global
# placement too keeps cells off the bank edges and their pins.
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo
dict for {index inst} $banks {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_llx, [$box xMin] / double($micron) - $bank_halo)}] \
        [expr {max($core_lly, [$box yMin] / double($micron) - $bank_halo)}] \
        [expr {min($core_urx, [$box xMax] / double($micron) + $bank_halo)}] \
        [expr {min($core_ury, [$box yMax] / double($micron) + $bank_halo)}]]
}

# PINS
# Every partition pin lies in the middle of the south edge, ordered by interface and alternating between Metal2
# and Metal4.
set pins {}
dict for {group bases} $pin_groups {
    set members {}
    foreach base $bases {
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name eq $base} {
                lappend bits [list -1 $name]
            } elseif {[regexp {^(\w+)\[(\d+)\]$} $name -> stem bit] && $stem eq $base} {
                lappend bits [list $bit $name]
            }
        }
        if {![llength $bits]} {
            error "pin group $group names $base, which is no port"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend members [lindex $bit 1]
        }
    }
    lappend pins $group $members
}
set pin_count 0
dict for {group members} $pins {
    incr pin_count [llength $members]
}
if {$pin_count != [llength [$block getBTerms]]} {
    error "pin groups hold $pin_count pins, the partition has [llength [$block getBTerms]]"
}

# The pins are centred on the south edge, east of B2 and west of B3 where there is one.
set gap_llx [expr {$core_llx + $bank_width + $bank_halo}]
set gap_urx [expr {$bank_count == 4 ? $core_urx - $bank_width - $bank_halo : $core_urx - $bank_halo}]
set span [expr {($pin_count - 1) * $pin_pitch + ([dict size $pins] - 1) * $pin_group_gap}]
set x [expr {round((($core_llx + $core_urx - $span) / 2) / $site_width) * $site_width}]
if {$x < $gap_llx || $x + $span > $gap_urx} {
    error "pins need $span um from x = $x um, the edge is free from $gap_llx to $gap_urx um"
}
set layer_index 0
set pin_report [open $report_dir/pins.txt w]
dict for {group members} $pins {
    foreach name $members {
        set layer [lindex $pin_layers [expr {$layer_index % 2}]]
        place_pin -pin_name $name -layer $layer -location [list $x [expr {[lindex $pin_size 1] / 2}]] -pin_size $pin_size -force_to_die_boundary
        puts $pin_report [format "%-14s %-16s %-7s %9.2f" $group $name $layer $x]
        set x [expr {$x + $pin_pitch}]
        incr layer_index
    }
    set x [expr {$x - $pin_pitch + $pin_group_gap}]
}
close $pin_report

kit_routing_layers

write_stage $build_dir 2_1_floorplan
