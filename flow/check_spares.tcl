# SPARE CELLS
# A group is every instance named spare_<group>_*, and its centre the mean of its cells' centres. Every flop that is
# not a spare has a group within the reach, and each named instance one within the near distance, Manhattan,
# centre to centre. Each group holds every kind of the mix in its own size and nothing else, its inputs are tied,
# its outputs drive nothing but the scan chain, and its flops hang on the tree of one of the clock ports. The
# spares' share of the standard-cell area lies in the band. Prints the worst distances and returns the misses.
set spare_kinds {
    flop      {^sg13g2_sdfrbpq_1$}
    nand2     {^sg13g2_nand2_1$}
    nor2      {^sg13g2_nor2_1$}
    inverter  {^sg13g2_inv_1$}
    mux2      {^sg13g2_mux2_1$}
    and_or    {^sg13g2_(a21oi|o21ai)_1$}
    xor2      {^sg13g2_xor2_1$}
    buffer    {^sg13g2_buf_2$}
    delay     {^sg13g2_dlygate4sd3_1$}
    diode     {^sg13g2_antennanp$}
    tie       {^sg13g2_tie(lo|hi)$}
}

proc spare_clock_root {net} {
    while 1 {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
}

proc check_spares {reach near_names near_reach share_band clock_ports} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set misses {}
    set groups {}
    set spare_area 0.0
    set cell_area 0.0
    set flops {}
    set near_points {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match sg13g2_decap_* [$master getName]]} continue
        set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
        set cell_area [expr {$cell_area + $area}]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        set name [$inst getName]
        if {[regexp {^(spare_[0-9]+)_} $name -> group]} {
            set spare_area [expr {$spare_area + $area}]
            dict lappend groups $group [list $inst $x $y]
            continue
        }
        if {[string map {\\ {}} $name] in $near_names} {
            lappend near_points [list [string map {\\ {}} $name] $x $y]
        }
        if {[regexp {^sg13g2_s?dfr} [$master getName]]} {
            lappend flops [list $name $x $y]
        }
    }
    if {![dict size $groups]} {
        return [list "no spare cells"]
    }

    # MIX AND CONNECTIONS
    set centres {}
    dict for {group members} $groups {
        set x_sum 0.0
        set y_sum 0.0
        set masters {}
        foreach member $members {
            lassign $member inst x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
            set master [[$inst getMaster] getName]
            lappend masters $master
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    if {$net eq "NULL"} {
                        lappend misses "spare [$inst getName] has its supply pin $pin open"
                    }
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    if {$net eq "NULL" || [string match sg13g2_tie* $master]} continue
                    # An antenna diode that the router's repair put on the scan net is no load.
                    set terms [llength [$net getBTerms]]
                    foreach other [$net getITerms] {
                        if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                            incr terms
                        }
                    }
                    if {$pin ne "Q" || $terms > 2} {
                        lappend misses "spare [$inst getName] drives [$net getName]"
                    }
                    continue
                }
                if {![$iterm isInputSignal] || [string match sg13g2_antennanp $master]} continue
                if {$net eq "NULL"} {
                    lappend misses "spare [$inst getName] has $pin open"
                    continue
                }
                switch -- $pin {
                    CLK {
                        if {[spare_clock_root $net] ni $clock_ports} {
                            lappend misses "spare [$inst getName] is clocked from [spare_clock_root $net]"
                        }
                    }
                    SCE - SCD {}
                    default {
                        set driver [$net getFirstOutput]
                        if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                            lappend misses "spare [$inst getName] pin $pin is not tied"
                        } elseif {$pin eq "RESET_B" && [[$driver getMTerm] getName] ne "L_HI"} {
                            lappend misses "spare [$inst getName] is held in reset"
                        }
                    }
                }
            }
        }
        foreach {kind pattern} $::spare_kinds {
            if {![llength [lsearch -all -regexp $masters $pattern]]} {
                lappend misses "$group has no $kind"
            }
        }
        set kinds [join [dict values $::spare_kinds] |]
        foreach master [lsort -unique $masters] {
            if {![regexp $kinds $master]} {
                lappend misses "$group holds a $master, which is not of the mix (resized?)"
            }
        }
        lappend centres [list $group [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]]
    }

    # DISTANCES
    set worst 0.0
    set worst_flop ""
    set far {}
    foreach flop $flops {
        lassign $flop name x y
        set nearest Inf
        foreach centre $centres {
            set nearest [expr {min($nearest, abs([lindex $centre 1] - $x) + abs([lindex $centre 2] - $y))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_flop $name
        }
        if {$nearest > $reach} {
            lappend far [list $name $nearest]
        }
    }
    if {[llength $far]} {
        set far [lsort -real -decreasing -index 1 $far]
        lappend misses [format "%d flops stand farther than %.0f um from every spare group, the worst %s at %.1f um" \
            [llength $far] $reach [lindex $far 0 0] [lindex $far 0 1]]
    }
    puts [format "spares: %d groups, worst flop distance %.1f um at %s (limit %.0f)" \
        [llength $centres] $worst $worst_flop $reach]
    if {[llength $near_points] != [llength $near_names]} {
        lappend misses "spares: [llength $near_points] of the instances $near_names found"
    }
    foreach point $near_points {
        lassign $point name x y
        set nearest Inf
        foreach centre $centres {
            set nearest [expr {min($nearest, abs([lindex $centre 1] - $x) + abs([lindex $centre 2] - $y))}]
        }
        puts [format "spares: %s is %.1f um from the nearest group (limit %.0f)" $name $nearest $near_reach]
        if {$nearest > $near_reach} {
            lappend misses [format "%s is %.1f um from the nearest spare group (%.0f um allowed)" \
                $name $nearest $near_reach]
        }
    }

    # AREA
    set share [expr {$spare_area / $cell_area}]
    puts [format "spares: %.1f um2, %.2f%% of %.1f um2 of standard cells" $spare_area [expr {100 * $share}] $cell_area]
    lassign $share_band low high
    if {$share < $low || $share > $high} {
        lappend misses [format "spare share %.2f%% is outside %.1f to %.1f%%" [expr {100 * $share}] \
            [expr {100 * $low}] [expr {100 * $high}]]
    }
    return $misses
}
