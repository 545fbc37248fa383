source flow/common.tcl
source flow/nlec_top/settings.tcl

set table_file $::env(BUS_TABLE)
set odb $::env(ODB)
set length_tolerance 0.25               ;# of the stated length, or 0.2 mm if that is more
set outline_inset 2.0                   ;# partition pins reach 1 um into the outline
set regions {
    {west registers}  west_registers
    {strip registers} scorer_registers
    {AHB slave}       ahb_slave
    {table channel}   table_channel
}
set pin_edges {{west pins} west {north pins} north}

read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
puts "database $odb, [expr {$routed ? "routed" : "not routed"}]"

set passed 0
set failed 0
set unchecked 0

proc result {bus item ok text} {
    if {$ok eq "skip"} {
        incr ::unchecked
        puts "NOT CHECKED  $bus: $item, $text"
    } elseif {$ok} {
        incr ::passed
        puts "PASS  $bus: $item, $text"
    } else {
        incr ::failed
        puts "MISS  $bus: $item, $text"
    }
}

proc um {value} {
    return [expr {$value / double($::micron)}]
}

# Instance and port names keep the netlist's escapes out, and a pattern's only wildcard is *.
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc matches {pattern name} {
    return [string match [string map {[ \\[ ] \\] ? \\?} $pattern] [plain $name]]
}

# TABLE
proc csv_fields {line} {
    set fields {}
    set field ""
    set quoted 0
    foreach char [split $line ""] {
        if {$char eq "\"" } {
            set quoted [expr {!$quoted}]
        } elseif {$char eq "," && !$quoted} {
            lappend fields $field
            set field ""
        } else {
            append field $char
        }
    }
    lappend fields $field
    return $fields
}

set handle [open $table_file]
set lines [split [string trim [read $handle]] \n]
close $handle
set columns [csv_fields [lindex $lines 0]]
set expected {bus width signals from to path layers stations feedthroughs length_mm}
if {$columns ne $expected} {
    puts "MISS  table: columns are $columns, not $expected"
    puts "0 passed, 1 failed"
    exit 1
}
set rows {}
foreach line [lrange $lines 1 end] {
    set fields [csv_fields $line]
    if {[llength $fields] != [llength $columns]} {
        puts "MISS  table: cannot read the line '$line'"
        puts "0 passed, 1 failed"
        exit 1
    }
    set row {}
    foreach column $columns value $fields {
        dict set row $column $value
    }
    lappend rows $row
}

# PLACES
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        dict set partitions [$inst getName] $inst
    }
}

# The channel between the two rows of score tables, where each table's capture flops stand, is no placement
# region. Its box spans the block's width between the facing pin edges.
proc region_boxes {name} {
    if {$name eq "table_channel"} {
        set boxes {}
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getName] eq $::score_macro} {
                lappend boxes [$inst getBBox]
            }
        }
        if {[llength $boxes] != 4} {
            error "found [llength $boxes] score tables, not 4"
        }
        set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
        set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set y_min [tcl::mathfunc::max {*}[lmap box [lrange $boxes 0 1] {$box yMax}]]
        set y_max [tcl::mathfunc::min {*}[lmap box [lrange $boxes 2 3] {$box yMin}]]
        return [list [odb::new_Rect $x_min $y_min $x_max $y_max]]
    }
    foreach group [$::block getGroups] {
        set region [$group getRegion]
        if {$region ne "NULL" && [$region getName] eq $name} {
            return [$region getBoundaries]
        }
    }
    error "no region $name in the database"
}

proc inside {x y boxes} {
    foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_point {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        return ""
    }
    set box [[lindex $pins 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_edge {bterm} {
    set point [port_point $bterm]
    if {$point eq ""} {
        return ""
    }
    lassign $point x y
    if {$x <= [$::die xMin] + 1000} {
        return west
    }
    if {$y >= [$::die yMax] - 1000} {
        return north
    }
    return other
}

# CONNECTIVITY
proc master_name {inst} {
    return [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [master_name $inst]]
}

proc is_flop {inst} {
    return [regexp {^sg13g2_s?dfr} [master_name $inst]]
}

proc is_tie {inst} {
    return [regexp {^sg13g2_tie(hi|lo)$} [master_name $inst]]
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {$direction eq "in" && [$iterm isInputSignal]} {
            lappend found $iterm
        } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# A walk follows one bit from its anchor through repeaters and through flops that only pass it on, and stops at a
# top port, at logic, at a flop fed by logic (the bus's source), at the first flop inside the far region or at the
# register of a partition answer. It returns the far cells and ports, the flops passed, the nets crossed and the
# partition pins met.
proc walk {net exclude direction stop_boxes {answer ""}} {
    set state [dict create far {} passed {} nets {} partition_pins {}]
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        dict lappend state nets $net
        foreach bterm [$net getBTerms] {
            if {$bterm eq $exclude} continue
            # Scan stitching is not part of a bus.
            if {!$::scan_row && [string match scan_* [$bterm getName]]} continue
            if {($direction eq "back" && [$bterm getIoType] eq "INPUT")
                    || ($direction eq "forward" && [$bterm getIoType] eq "OUTPUT")} {
                dict lappend state far [list port $bterm]
            }
        }
        foreach other [$net getITerms] {
            if {$other eq $exclude} continue
            set inst [$other getInst]
            if {[dict exists $::partitions [$inst getName]]} {
                dict lappend state partition_pins $other
                continue
            }
            if {$direction eq "back" && ![$other isOutputSignal]} continue
            if {$direction eq "forward" && ![$other isInputSignal]} continue
            set pin [[$other getMTerm] getName]
            # Scan stitching is not part of a bus.
            if {$direction eq "forward" && $pin in {SCD SCE}} continue
            # The diodes beside the partitions' and tables' inputs and the partitions' loads pass nothing on.
            if {[master_name $inst] eq $::antenna_cell} continue
            # A constant bit (cfg_addr[11], for example) is driven by a tie cell of its own, not over the bus, so
            # the walk ends there and the result names the cell.
            if {$direction eq "back" && [is_tie $inst]} {
                dict lappend state far [list tie $inst]
                continue
            }
            if {[is_repeater $inst]} {
                foreach next [signal_iterms $inst [expr {$direction eq "back" ? "in" : "out"}]] {
                    lappend queue [$next getNet]
                }
                continue
            }
            set flop [expr {[is_flop $inst] && ($direction eq "back" || $pin eq "D")}]

            # The top registers every partition answer where it enters, in a top-level flop named after the pin
            # (cfg_rdata[N]_reg for cfg_rdata). That register is the bus's end point, as the table counts it,
            # whether or not placement leaves it in the strip registers' region.
            if {$flop && $answer ne "" && [regexp [format {^%s(\[[0-9]+\])*_reg$} $answer] [plain [$inst getName]]]} {
                dict lappend state far [list answer $inst]
                continue
            }
            if {!$flop || ($stop_boxes ne "" && [inside {*}[centre $inst] $stop_boxes])} {
                dict lappend state far [list cell $inst]
            } elseif {$direction eq "back" && ![walk_pure [$inst findITerm D]]} {
                dict lappend state far [list cell $inst]
            } else {
                dict set state passed [$inst getName] $inst
                lappend queue [[$inst findITerm [expr {$direction eq "back" ? "D" : "Q"}]] getNet]
            }
        }
    }
    return $state
}

# Whether the net into a flop's D comes, through repeaters only, from a flop Q or a top port.
proc walk_pure {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[is_flop $driver]} {
            return 1
        }
        if {![is_repeater $driver]} {
            return 0
        }
        set net [[lindex [signal_iterms $driver in] 0] getNet]
    }
    return 0
}

# WIRES
# A net's wire is read with the database's own decoder. A path is a run of points on one layer, a via moves it to
# the next layer, and a junction starts a branch at an earlier point. Each wire segment is returned with its layer,
# and a via alone, on a pin for example, adds none.
set wire_ops {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set wire_ops [set odb::dbWireDecoder_$name] $name
}

proc wire_segments {wire} {
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous ""
    set points {}
    while {1} {
        set op [dict get $::wire_ops [$decoder next]]
        switch $op {
            PATH - SHORT - VWIRE {
                set layer [[$decoder getLayer] getName]
                set previous ""
            }
            JUNCTION {
                set layer [[$decoder getLayer] getName]
                set previous [dict get $points [$decoder getJunctionValue]]
            }
            POINT - POINT_EXT {
                set point [lrange [expr {$op eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                dict set points [$decoder getJunctionId] $point
                if {$previous ne "" && $previous ne $point} {
                    lappend segments [list $layer {*}$previous {*}$point]
                }
                set previous $point
            }
            VIA - TECH_VIA {
                set layer [[$decoder getLayer] getName]
                dict set points [$decoder getJunctionId] $previous
            }
            END_DECODE {
                break
            }
        }
    }
    $decoder -delete
    return $segments
}

# ANCHORS
# Each signal names partition or macro pins (INSTANCE/PIN), flop outputs, or top ports.
proc anchors {signals} {
    set found {}
    foreach signal $signals {
        set count 0
        set slash [string last / $signal]
        if {$slash < 0} {
            foreach bterm [$::block getBTerms] {
                if {[matches $signal [$bterm getName]]} {
                    lappend found [list port $bterm]
                    incr count
                }
            }
        } else {
            set inst_pattern [string range $signal 0 [expr {$slash - 1}]]
            set pin_pattern [string range $signal [expr {$slash + 1}] end]
            foreach inst [$::block getInsts] {
                if {![matches $inst_pattern [$inst getName]]} continue
                foreach iterm [$inst getITerms] {
                    if {[matches $pin_pattern [[$iterm getMTerm] getName]]} {
                        lappend found [list iterm $iterm]
                        incr count
                    }
                }
            }
        }
        if {!$count} {
            lappend found [list none $signal]
        }
    }
    return $found
}

proc layer_range {text} {
    lassign [split $text -] low high
    set low_level [[$::tech findLayer $low] getRoutingLevel]
    set high_level [[$::tech findLayer $high] getRoutingLevel]
    set names {}
    foreach layer [$::tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set level [$layer getRoutingLevel]
        if {$level >= $low_level && $level <= $high_level} {
            lappend names [$layer getName]
        }
    }
    return $names
}

# BUSES
foreach row $rows {
    set bus [dict get $row bus]
    set from [dict get $row from]
    set to [dict get $row to]
    set bits [anchors [dict get $row signals]]

    # The anchor end is the one the signals name: top pins, an instance's pins, or else the source region.
    set ends [list $from $to]
    set anchor_end $from
    foreach end $ends {
        set named [expr {[dict exists $regions $end] || [dict exists $pin_edges $end]}]
        if {[lindex $bits 0 0] eq "port" ? [dict exists $pin_edges $end] : !$named} {
            set anchor_end $end
        }
    }
    set far_name [lindex $ends [expr {$anchor_end eq $from ? 1 : 0}]]
    set ::scan_row [string match scan* $bus]
    set stop_boxes ""
    if {[dict exists $regions $far_name]} {
        set stop_boxes [region_boxes [dict get $regions $far_name]]
    }
    set anchor_boxes ""
    if {[dict exists $regions $anchor_end]} {
        set anchor_boxes [region_boxes [dict get $regions $anchor_end]]
    }

    # Width
    set missing [lsearch -all -inline -index 0 $bits none]
    set bits [lsearch -all -inline -not -index 0 $bits none]
    set open 0
    foreach bit $bits {
        lassign $bit kind object
        if {[$object getNet] eq "NULL"} {
            incr open
        }
    }
    set ok [expr {[llength $bits] == [dict get $row width] && ![llength $missing] && !$open}]
    set text "[llength $bits] bits, table [dict get $row width]"
    if {[llength $missing]} {
        append text ", nothing matches [lmap entry $missing {lindex $entry 1}]"
    }
    if {$open} {
        append text ", $open unconnected"
    }
    result $bus width $ok $text
    if {![llength $bits]} continue

    # Walk every bit to its far end
    set far_miss {}
    set anchor_miss {}
    set unused {}
    set tied {}
    set station_counts {}
    set nets {}
    set foreign {}
    set longest 0
    set pin_names {}
    foreach bit $bits {
        lassign $bit kind object
        if {$kind eq "iterm"} {
            lappend pin_names [[$object getMTerm] getName]
        }
    }
    foreach bit $bits {
        lassign $bit kind object
        if {$kind eq "port"} {
            set direction [expr {[$object getIoType] eq "INPUT" ? "forward" : "back"}]
            set name [plain [$object getName]]
            set point [port_point $object]
            set edge [port_edge $object]
            if {[dict exists $pin_edges $anchor_end] && $edge ne [dict get $pin_edges $anchor_end]} {
                lappend anchor_miss "$name on the $edge edge"
            }
            set state [walk [$object getNet] $object $direction $stop_boxes]
        } else {
            set direction [expr {[$object isInputSignal] ? "back" : "forward"}]
            set inst [$object getInst]
            set name "[plain [$inst getName]]/[[$object getMTerm] getName]"
            set point [centre $inst]
            if {$anchor_boxes ne "" && ![inside {*}$point $anchor_boxes]} {
                lappend anchor_miss "$name outside the $anchor_end"
            }
            if {[is_flop $inst]} {
                set direction forward
            }
            set answer ""
            if {[dict exists $partitions [$inst getName]] && $direction eq "forward"} {
                regsub {\[[0-9]+\]$} [[$object getMTerm] getName] "" answer
            }
            set state [walk [$object getNet] $object $direction $stop_boxes $answer]
        }
        lappend nets {*}[dict get $state nets]

        # Far end
        set points [list $point]
        set reached 0
        foreach entry [dict get $state far] {
            lassign $entry far_kind far_object
            if {$far_kind eq "tie"} {
                set level [expr {[string match *tielo [master_name $far_object]] ? "low" : "high"}]
                lappend tied "$name tied $level by [plain [$far_object getName]]"
                set reached 1
            } elseif {$far_kind eq "answer"} {
                lappend points [centre $far_object]
                set reached 1
            } elseif {$far_kind eq "port"} {
                lappend points [port_point $far_object]
                set edge [port_edge $far_object]
                if {[dict exists $pin_edges $far_name] && $edge eq [dict get $pin_edges $far_name]} {
                    set reached 1
                } else {
                    lappend far_miss "$name reaches port [plain [$far_object getName]]"
                }
            } else {
                set far_point [centre $far_object]
                lappend points $far_point
                if {$stop_boxes ne "" && [inside {*}$far_point $stop_boxes]} {
                    set reached 1
                } elseif {$anchor_boxes ne "" && [inside {*}$far_point $anchor_boxes]} {
                    continue
                } else {
                    lappend far_miss "$name reaches [plain [$far_object getName]] outside the $far_name"
                }
            }
        }
        if {$kind eq "port" && ![llength [dict get $state far]] && ![dict size [dict get $state passed]]} {
            lappend unused $name
        } elseif {!$reached} {
            lappend far_miss "$name does not reach the $far_name"
        }

        # Stations: flops passed, less the port register that every west-edge bit has next to its pin.
        set passed_flops [dict values [dict get $state passed]]
        foreach flop $passed_flops {
            lappend points [centre $flop]
        }
        set stations [llength $passed_flops]
        if {$far_name eq "west pins"} {
            set port_registers 0
            foreach flop $passed_flops {
                if {[inside {*}[centre $flop] [region_boxes west_registers]]} {
                    incr port_registers
                }
            }
            if {!$port_registers} {
                lappend far_miss "$name has no register in the west registers"
            }
            incr stations -1
        }
        dict incr station_counts $stations

        # Half perimeter of the bit's end points and registers
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set length [expr {[um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] / 1000.0}]
        set longest [expr {max($longest, $length)}]

        # Partition pins on the way other than the bus's own pins would mean a path through a partition.
        foreach iterm [dict get $state partition_pins] {
            if {[[$iterm getMTerm] getName] ni $pin_names} {
                lappend foreign "$name meets [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }

    # End points
    set ok [expr {![llength $far_miss] && ![llength $anchor_miss]}]
    set problems [concat $anchor_miss $far_miss]
    set text [expr {$ok ? "$anchor_end to $far_name" : "[llength $problems] problems, for example [lrange $problems 0 2]"}]
    # An input pin that nothing loads (htrans[0], for example) is counted in the width and named here.
    if {[llength $unused]} {
        append text ", unloaded [join $unused {, }]"
    }
    if {[llength $tied]} {
        append text ", [join $tied {, }]"
    }
    result $bus "end points" $ok $text

    # Stations
    set stated [dict get $row stations]
    set counts [dict keys $station_counts]
    set ok [expr {[llength $counts] == 1 && [lindex $counts 0] == $stated}]
    result $bus stations $ok "measured [join $counts /], table $stated"

    # Feedthroughs
    set ok [expr {![llength $foreign] && [dict get $row feedthroughs] eq "none"}]
    set text [expr {[llength $foreign] ? "[llength $foreign] partition pins met, for example [lrange $foreign 0 1]" \
        : "no partition pin but the bus's own"}]
    result $bus "feedthrough pins" $ok $text
    set nets [lsort -unique $nets]
    if {!$routed} {
        result $bus "feedthrough shapes" skip "placed database"
        result $bus layers skip "placed database"
    } else {
        set inside_shapes {}
        set layers {}
        set inset [expr {round($outline_inset * $micron)}]
        foreach net $nets {
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            foreach segment [wire_segments $wire] {
                lassign $segment layer x1 y1 x2 y2
                dict set layers $layer 1
                dict for {name inst} $partitions {
                    set box [$inst getBBox]
                    if {max($x1, $x2) > [$box xMin] + $inset && min($x1, $x2) < [$box xMax] - $inset
                            && max($y1, $y2) > [$box yMin] + $inset && min($y1, $y2) < [$box yMax] - $inset} {
                        lappend inside_shapes "[plain [$net getName]] in $name"
                    }
                }
            }
        }
        set inside_shapes [lsort -unique $inside_shapes]
        result $bus "feedthrough shapes" [expr {![llength $inside_shapes]}] \
            [expr {[llength $inside_shapes] ? "[llength $inside_shapes] nets inside a partition, for example [lrange $inside_shapes 0 2]" : "[llength $nets] nets outside every partition"}]
        set allowed [layer_range [dict get $row layers]]
        set used [lsort [dict keys $layers]]
        set stray [lmap layer $used {expr {$layer in $allowed ? [continue] : $layer}}]
        result $bus layers [expr {![llength $stray] && [llength $used]}] "routed on [join $used {, }]"
    }

    # Length
    set stated [dict get $row length_mm]
    set limit [expr {max(0.2, $length_tolerance * $stated)}]
    result $bus length [expr {abs($longest - $stated) <= $limit}] [format "%.2f mm placed, table %.2f mm" $longest $stated]
}

puts "$passed passed, $failed failed, $unchecked not checked"
exit [expr {$failed ? 1 : 0}]
