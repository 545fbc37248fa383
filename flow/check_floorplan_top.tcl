source flow/common.tcl
source flow/nlec_top/settings.tcl

# TARGETS
set aspect_target 1.5
set aspect_band 0.05
set channel_limit 40.0
set keepout_target 300.0
set column_target 320.0
set strip_target 500.0
set partition_targets {
    u_port0 {R0 west north}
    u_port1 {MX west south}
    u_port2 {R0 east north}
    u_port3 {MX east south}
}
set table_gap_target 40.0
set table_row_gap_target 120.0
set capture_reach 100.0
set west_prefixes {p0_ p1_ p2_ p3_ clk rst_n}
set north_prefixes {h fclk frst_n scan_}
set west_pin_layers {Metal2 Metal3}
set north_pin_layers {Metal2 Metal4}
set signal_layer_limit TopMetal1
set supply_layer TopMetal2
set tm2_wide 5.0
set tm2_run 50.0
set tm2_space 5.0
set top_chains {16 17 18}
# Scan registers of the partitions' chains stand this near their partition's scan pin.
set stage_reach 60.0
set spare_reach 300.0
set spare_share {0.015 0.03}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set misses {}

proc miss {text} {
    lappend ::misses $text
}

proc um {value} {
    return [expr {$value / double($::micron)}]
}

# A miss that many objects share is reported once, with a count and a few names.
proc miss_each {key name} {
    dict lappend ::grouped_misses $key $name
}
set grouped_misses {}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# SETTINGS
if {$top_signal_layer_max ne $signal_layer_limit} {
    miss "flow routes signals up to $top_signal_layer_max, the limit is $signal_layer_limit"
}
if {$keepout_size != $keepout_target} {
    miss "flow keeps out $keepout_size um at the fuse corner, the floorplan wants $keepout_target"
}
if {$partition_channel > $channel_limit} {
    miss "flow leaves a $partition_channel um channel between partitions, the limit is $channel_limit"
}
if {$tm2_width > $tm2_wide && $tm2_spacing < $tm2_space} {
    miss "TopMetal2 straps of $tm2_width um stand $tm2_spacing um apart, TM2.bR wants $tm2_space"
}
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > 0 && [[$tech findRoutingLayer $max_layer] getName] ne $signal_layer_limit} {
    miss "database routes signals up to [[$tech findRoutingLayer $max_layer] getName]"
}

# DIE
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
puts [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]
if {$die_width <= $die_height || abs($aspect - $aspect_target) > $aspect_band} {
    miss [format "die aspect %.3f is not %.1f +/- %.2f with the long side east-west" $aspect $aspect_target $aspect_band]
}

# PARTITIONS
# Each sits in its quadrant and orientation with its pins on the edge that faces the strip.
set boxes {}
dict for {name target} $partition_targets {
    lassign $target orientation side edge
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition} {
        miss "partition $name is missing"
        continue
    }
    set box [$inst getBBox]
    dict set boxes $name $box
    if {[$inst getOrient] ne $orientation} {
        miss "partition $name is [$inst getOrient], not $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        miss "partition $name is not fixed"
    }
    set west [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0 < $die_width / 2.0}]
    set north [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2.0 > $die_height / 2.0}]
    if {$west != ($side eq "west") || $north != ($edge eq "north")} {
        miss "partition $name is not in the $edge-$side quadrant"
    }
    set pin_edge [expr {$edge eq "north" ? [$box yMin] : [$box yMax]}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {$pin_edge < [$pin yMin] || $pin_edge > [$pin yMax]} {
            miss "partition $name has pin [[$iterm getMTerm] getName] off the edge that faces the strip"
            break
        }
    }
}
if {[dict size $boxes] == 4} {
    foreach {west east} {u_port0 u_port2 u_port1 u_port3} {
        set channel [um [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax]}]]
        puts [format "channel %s-%s %.2f um" $west $east $channel]
        if {$channel < 0 || $channel > $channel_limit} {
            miss [format "channel between %s and %s is %.2f um" $west $east $channel]
        }
    }
    foreach {north south} {u_port0 u_port1 u_port2 u_port3} {
        set strip [um [expr {[[dict get $boxes $north] yMin] - [[dict get $boxes $south] yMax]}]]
        if {abs($strip - $strip_target) > 1.0} {
            miss [format "strip between %s and %s is %.2f um, not %.0f" $north $south $strip $strip_target]
        }
    }
    set column [expr {$die_width - [um [[dict get $boxes u_port2] xMax]]}]
    puts [format "east column %.2f um" $column]
    if {abs($column - $column_target) > 1.0} {
        miss [format "east column is %.2f um, not %.0f" $column $column_target]
    }
    set strip_y0 [[dict get $boxes u_port1] yMax]
    set strip_y1 [[dict get $boxes u_port0] yMin]
}

# Top signals stay out of the partitions: Metal1 to Metal4 are blocked over each outline but for the band along
# its edge that the pins reach into.
set blocked_layers {Metal1 Metal2 Metal3 Metal4}
dict for {name box} $boxes {
    set band [expr {round($pin_band * $micron)}]
    foreach layer $blocked_layers {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set shape [$obstruction getBBox]
            if {[[$shape getTechLayer] getName] eq $layer && [$shape xMin] <= [$box xMin] + $band
                    && [$shape yMin] <= [$box yMin] + $band && [$shape xMax] >= [$box xMax] - $band
                    && [$shape yMax] >= [$box yMax] - $band} {
                set covered 1
            }
        }
        if {!$covered} {
            miss "no $layer obstruction covers partition $name"
        }
    }
}

# The top's grid stays off the partitions but for the TopMetal2 straps and their vias to the partitions'
# TopMetal1 supply pins, which every partition must get on both nets.
dict for {name box} $boxes {
    set joined {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![overlaps $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$shape getTechVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    if {$layers eq [list TopMetal1 $supply_layer]} {
                        dict incr joined [$net getName]
                        continue
                    }
                    miss_each "[join $layers -] vias of [$net getName] lie over partition $name" via
                } elseif {[[$shape getTechLayer] getName] ne $supply_layer} {
                    miss_each "[[$shape getTechLayer] getName] straps of [$net getName] lie over partition $name" strap
                }
            }
        }
    }
    foreach net {VDD VSS} {
        if {![dict exists $joined $net]} {
            miss "partition $name has no TopMetal2 via on $net"
        }
    }
    puts "partition $name: TopMetal2 vias $joined"
}

# SCORE TABLES
# Two rows of two at the strip's east end: the south row MX and the north row R0, so that every table's pins face
# the channel between the rows, with the set gaps between the columns and between the rows.
set tables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $score_macro} {
        lappend tables $inst
    }
}
if {[llength $tables] != 4} {
    miss "found [llength $tables] score tables, not 4"
} elseif {[info exists strip_y0]} {
    set middle [expr {($strip_y0 + $strip_y1) / 2}]
    set rows {south {} north {}}
    foreach inst $tables {
        set box [$inst getBBox]
        set row [expr {[$box yMin] < $middle ? "south" : "north"}]
        dict lappend rows $row $inst
        set orientation [expr {$row eq "south" ? "MX" : "R0"}]
        if {[$inst getOrient] ne $orientation} {
            miss "score table [$inst getName] in the $row row is [$inst getOrient], not $orientation"
        }
    }
    foreach row {south north} {
        set members [dict get $rows $row]
        if {[llength $members] != 2} {
            miss "the $row row holds [llength $members] score tables, not 2"
            continue
        }
        lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members] west east
        set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        if {abs($gap - $table_gap_target) > 1.0 || [[$east getBBox] yMin] != [[$west getBBox] yMin]} {
            miss [format "score tables of the %s row stand %.2f um apart, not %.0f um in line" $row $gap \
                $table_gap_target]
        }
        set east_edge [um [[$east getBBox] xMax]]
        set strip_east [expr {$die_width - $column_target}]
        if {abs($strip_east - $east_edge - $table_gap_target / 2.0) > 1.0} {
            miss [format "score tables of the %s row end %.2f um west of the column, not %.0f" $row \
                [expr {$strip_east - $east_edge}] [expr {$table_gap_target / 2.0}]]
        }
    }
    if {[llength [dict get $rows south]] == 2 && [llength [dict get $rows north]] == 2} {
        set south_top [[[lindex [dict get $rows south] 0] getBBox] yMax]
        set north_bottom [[[lindex [dict get $rows north] 0] getBBox] yMin]
        set row_gap [um [expr {$north_bottom - $south_top}]]
        set offset [um [expr {($south_top + $north_bottom) / 2 - $middle}]]
        if {abs($row_gap - $table_row_gap_target) > $row_height || abs($offset) > $row_height} {
            miss [format "the rows stand %.2f um apart and %.2f um off the strip's middle" $row_gap $offset]
        }
    }
}

# TABLE CAPTURE
# Each table's read data goes into a flop beside its own pins, through buffers at most.
proc capture_flops {net} {
    set flops {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend flops {*}[capture_flops [[$inst findITerm X] getNet]]
        } elseif {[regexp {^sg13g2_s?dfr} $master] && [[$load getMTerm] getName] eq "D"} {
            lappend flops $inst
        }
    }
    return $flops
}

set data_pins 0
set far {}
foreach table $tables {
    foreach iterm [$table getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        incr data_pins
        set pin [$iterm getBBox]
        set flops [capture_flops [$iterm getNet]]
        if {[llength $flops] != 1} {
            miss "[$table getName]/[[$iterm getMTerm] getName] reaches [llength $flops] flops, not one"
            continue
        }
        set box [[lindex $flops 0] getBBox]
        set dx [expr {abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2}]
        set dy [expr {abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2}]
        set distance [um [expr {$dx + $dy}]]
        if {$distance > $capture_reach} {
            lappend far [format "%s %.0f um" [[lindex $flops 0] getName] $distance]
        }
    }
}
puts "table capture: $data_pins read data pins, [llength $far] flops over $capture_reach um away"
if {!$data_pins} {
    miss "no score table read data pin is connected"
}
if {[llength $far]} {
    miss "[llength $far] capture flops stand over $capture_reach um from their table pins, for example\
        [lrange $far 0 2]"
}

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    miss "$unplaced instances are not placed"
}

# FUSE KEEP-OUT
# No cell, macro, row, pin or signal shape enters it, every signal layer is blocked over it, and only TopMetal2
# supply straps cross it, with no via inside.
set kx0 [$die xMax]
set kx0 [expr {$kx0 - round($keepout_target * $micron)}]
set ky1 [expr {[$die yMin] + round($keepout_target * $micron)}]
set kx1 [$die xMax]
set ky0 [$die yMin]
set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
        lappend intruders [$inst getName]
    }
}
if {[llength $intruders]} {
    miss "[llength $intruders] instances lie in the fuse keep-out, for example [lrange $intruders 0 2]"
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} {
        miss "row [$row getName] enters the fuse keep-out"
        break
    }
}
foreach layer $signal_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && ![$obstruction isExceptPGNetsObstruction]
                && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
            set covered 1
        }
    }
    if {!$covered} {
        miss "no routing obstruction covers the fuse keep-out on $layer"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![overlaps $shape $kx0 $ky0 $kx1 $ky1]} continue
            if {[$shape isVia]} {
                miss "[$net getName] has a via in the fuse keep-out"
            } elseif {[[$shape getTechLayer] getName] ne $supply_layer || [$net getSigType] ni {POWER GROUND}} {
                miss "[$net getName] has a [[$shape getTechLayer] getName] shape in the fuse keep-out"
            }
        }
    }
}

# ROUTED WIRES
# Signal wires are read from the DEF that the flow writes beside a routed database, because OpenROAD's Tcl has no
# reader for a net's wire shapes. No point of a wire may lie in the fuse keep-out, which sits in the die's corner so
# that a wire entering it has a point inside, and no wire may run above the top signal layer.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set wire_points 0
if {$routed} {
    set def_file [file rootname $::env(ODB)].def
    if {![file exists $def_file]} {
        error "routed database without its DEF $def_file"
    }
    set limit_level [[$tech findLayer $signal_layer_limit] getRoutingLevel]
    set def [open $def_file]
    set in_nets 0
    set net ""
    set reported {}
    while {[gets $def line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS } $line]
            continue
        }
        if {[regexp {^END NETS} $line]} break
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set net $name
        }
        if {![regexp {(?:ROUTED|NEW|FIXED|COVER) (\S+)(.*)} $line -> layer_name rest]} continue
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "$def_file: unknown layer $layer_name on net $net"
        }
        if {[$layer getRoutingLevel] > $limit_level && ![dict exists $reported $net]} {
            miss "net $net has a wire on $layer_name"
            dict set reported $net 1
        }
        regsub {RECT.*} $rest {} rest
        set x ""
        set y ""
        foreach {-> px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $rest] {
            if {$px ne "*"} {set x $px}
            if {$py ne "*"} {set y $py}
            incr wire_points
            if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1 && ![dict exists $reported $net]} {
                miss "signal net $net is routed through the fuse keep-out"
                dict set reported $net 1
            }
        }
    }
    close $def
    if {!$in_nets || !$wire_points} {
        error "$def_file: no routed wires read"
    }
    puts "routed wires: $wire_points points read from [file tail $def_file]"
}

# PINS
# Port buses, clk and rst_n on the west edge, AHB, fabric clock and reset and scan on the north edge over the
# east column.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach prefix $west_prefixes {
        if {[string match $prefix* $name]} {
            set side west
        }
    }
    foreach prefix $north_prefixes {
        if {[string match $prefix* $name]} {
            set side north
        }
    }
    if {$side eq ""} {
        miss_each "pins belong to no edge" $name
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        miss_each "pins are not placed" $name
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$side eq "west"} {
                set on_edge [expr {[$box xMin] == [$die xMin]}]
                set in_reach [expr {[info exists strip_y0] && [$box yMin] >= $strip_y0 && [$box yMax] <= $strip_y1}]
                set layers $west_pin_layers
            } else {
                set on_edge [expr {[$box yMax] == [$die yMax]}]
                set in_reach [expr {[$box xMin] >= [$die xMax] - round($column_target * $micron)}]
                set layers $north_pin_layers
            }
            if {!$on_edge} {
                miss_each "pins are not on the $side edge" $name
            } elseif {!$in_reach} {
                miss_each "pins on the $side edge lie outside the [expr {$side eq "west" ? "strip" : "east column"}]" $name
            }
            if {$layer ni $layers} {
                miss_each "pins on the $side edge are on $layer" $name
            }
        }
    }
}

# LAYERS
# Signals stay at or below TopMetal1, and TopMetal2 carries only the supplies.
set limit_level [[$tech findLayer $signal_layer_limit] getRoutingLevel]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set wire [$net getWire]
    if {!$supply} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq $supply_layer} {
                    miss "signal net [$net getName] has a special wire on $supply_layer"
                }
            }
        }
    }
}

# TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for over 50 um (TM2.bR).
set tm2 {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $supply_layer} {
                lappend tm2 [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}
set tm2 [lsort -integer -index 1 $tm2]
set tm2_pairs 0
for {set i 0} {$i < [llength $tm2]} {incr i} {
    lassign [lindex $tm2 $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $tm2]} {incr j} {
        lassign [lindex $tm2 $j] bx0 by0 bx1 by1
        set wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $tm2_wide * $micron
            || min($bx1 - $bx0, $by1 - $by0) > $tm2_wide * $micron}]
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$gap_y > 0 && $run_x > $tm2_run * $micron && $wide} {
            incr tm2_pairs
            if {$gap_y < $tm2_space * $micron} {
                miss [format "TopMetal2 lines at y = %.2f and %.2f um stand %.2f um apart" \
                    [um $ay0] [um $by0] [um $gap_y]]
            }
        }
        if {$gap_x > 0 && $run_y > $tm2_run * $micron && $wide && $gap_x < $tm2_space * $micron} {
            miss [format "TopMetal2 lines at x = %.2f and %.2f um stand %.2f um apart" [um $ax0] [um $bx0] [um $gap_x]]
        }
    }
}
puts "TopMetal2: [llength $tm2] lines, $tm2_pairs wide neighbour pairs checked"

# REGIONS
# Every cell of a unit that the floorplan holds in a region lies inside it.
set held 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    incr held
    set boundaries [$region getBoundaries]
    set outside 0
    foreach inst [$group getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set inside 0
        foreach boundary $boundaries {
            if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
                    && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
                set inside 1
            }
        }
        if {!$inside} {
            incr outside
        }
    }
    puts "region [$region getName]: [llength [$group getInsts]] cells, $outside outside"
    if {$outside} {
        miss "$outside cells of region [$region getName] lie outside it"
    }
}
if {$held != 3} {
    miss "found $held unit regions, not 3"
}

# SCAN CHAINS
# The top's chains run from scan_in to scan_out through SCD and Q, each in one clock domain, and together hold
# every scan flop of the top.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {A CLK} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set iterm [$inst findITerm $pin]
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# The scan loads of a net, followed through the buffers and delay cells that repair puts on it.
proc scan_loads {net bit} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$bit\]"} {
                lappend loads port
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads $inst
            }
        }
    }
    return $loads
}

set scan_masters [dict values $scan_cells]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        dict set scan_flops [$inst getName] 0
    }
}
foreach bit $top_chains {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set clocks {}
    set done 0
    while {$net ne "NULL"} {
        set loads [scan_loads $net $bit]
        if {"port" in $loads} {
            set done 1
            break
        }
        if {[llength $loads] != 1} {
            miss "chain $bit breaks after $length flops with [llength $loads] scan loads"
            break
        }
        set inst [lindex $loads 0]
        if {[dict get $scan_flops [$inst getName]]} {
            miss "flop [$inst getName] is on two chains"
            break
        }
        dict set scan_flops [$inst getName] 1
        dict set clocks [clock_root [$inst findITerm CLK]] 1
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    if {!$done} {
        miss "chain $bit does not reach scan_out\[$bit\]"
    }
    puts "chain $bit: $length flops on [dict keys $clocks]"
    if {[dict size $clocks] != 1} {
        miss "chain $bit mixes clock roots [dict keys $clocks]"
    }
}
# Each partition chain N of partition P runs from scan_in[4P+N] through one scan register to the partition's
# scan_in[N], and from its scan_out[N] through another to scan_out[4P+N]. Both registers stand beside the pin.
proc stage_register {net bit where} {
    set loads [scan_loads $net $bit]
    if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} {
        miss "chain $bit: [llength $loads] scan loads $where, where one scan register belongs"
        return ""
    }
    set inst [lindex $loads 0]
    if {![string match $::scan_stage_pattern [$inst getName]]} {
        miss "chain $bit: [$inst getName] $where is not a partition scan register"
        return ""
    }
    if {[dict get $::scan_flops [$inst getName]]} {
        miss "flop [$inst getName] is on two chains"
    }
    dict set ::scan_flops [$inst getName] 1
    return $inst
}

# Whether a net reaches a pin, through repeaters.
proc reaches {net target} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {$iterm eq $target} {
                return 1
            }
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {$bterm eq $target} {
                return 1
            }
        }
    }
    return 0
}

proc beside {inst pin} {
    lassign [$inst getLocation] x y
    set box [$pin getBBox]
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$distance > [ord::microns_to_dbu $::stage_reach]} {
        miss_each "partition scan registers farther than $::stage_reach um from their pins" [$inst getName]
    }
}

set stage_count 0
foreach {name placement} $partition_targets {
    set partition_inst [$block findInst $name]
    regexp {([0-9]+)$} $name -> index
    for {set chain 0} {$chain < 4} {incr chain} {
        set bit [expr {4 * $index + $chain}]
        set partition_in [$partition_inst findITerm "scan_in\[$chain\]"]
        set partition_out [$partition_inst findITerm "scan_out\[$chain\]"]
        set in_register [stage_register [[$block findBTerm "scan_in\[$bit\]"] getNet] $bit "on the scan pin"]
        if {$in_register ne ""} {
            incr stage_count
            beside $in_register $partition_in
            if {![reaches [[$in_register findITerm Q] getNet] $partition_in]} {
                miss "chain $bit: [$in_register getName] does not reach $name/scan_in\[$chain\]"
            }
        }
        set out_register [stage_register [$partition_out getNet] $bit "on $name/scan_out\[$chain\]"]
        if {$out_register ne ""} {
            incr stage_count
            beside $out_register $partition_out
            if {![reaches [[$out_register findITerm Q] getNet] [$block findBTerm "scan_out\[$bit\]"]]} {
                miss "chain $bit: [$out_register getName] does not reach scan_out\[$bit\]"
            }
        }
    }
}
puts "partition chains: $stage_count scan registers beside their partitions"

set unchained [dict size [dict filter $scan_flops value 0]]
if {$unchained} {
    miss "$unchained scan flops of the top are on no chain"
}

source flow/check_spares.tcl
foreach text [check_spares $spare_reach {} 0.0 $spare_share {clk fclk}] {
    miss $text
}

# VERDICT
dict for {text names} $grouped_misses {
    miss "[llength $names] $text, for example [lrange $names 0 2]"
}
foreach text $misses {
    puts "MISS: $text"
}
if {[llength $misses]} {
    puts "floorplan check: [llength $misses] misses"
    exit 1
}
puts "floorplan check: clean"
