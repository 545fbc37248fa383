source flow/common.tcl
source flow/nlec_top/settings.tcl
source flow/route_eco.tcl
pin_threads

# LAST FIXES
# Two faults that the routed repair leaves are mended here on the routed database, each by a larger cell of the
# same kind, after which only the nets on the changed cells are routed again:
# - Antennas. A diode protects a gate only if the router joins it to the gate's wire below the layer of the long
#   metal. Where the rows beside a gate are full, as in the rows of repeaters and tie cells along a score table's
#   pin edge, legalization puts the routed repair's diodes some 20 um away, and the router may join them only
#   across a higher metal, so further rounds of diodes change nothing. A gate that check_antennas still finds over
#   a limit takes the smallest larger cell of its kind whose gate area brings the ratio antenna_resize_margin
#   under the limit.
# - Joined via cuts. The kit's layout extraction joins via cuts that stand up to 220 nm apart (close_cuts.py), so
#   two pins of one cell whose vias the router put at the minimum cut spacing are shorted in the extracted netlist,
#   although the layout keeps every rule. The cell takes the next larger cell of its kind, whose pins stand
#   elsewhere.
# A fault that no larger cell mends is listed in the report and left for sign-off to judge. The rounds stop when
# neither fault is left, or after fix_rounds.
set antenna_resize_margin 0.10
set fix_rounds 3

set ::clock_tree_built 1
load_top_stage $build_dir/6_4_eco.odb $flow_sdc {slow fast}
set block [ord::get_db_block]
set work_db $build_dir/6_5_fix.work.odb

# Gate area of each input pin of each standard cell, from the kit's LEF: {master {pin area ...} ...}.
proc lef_gate_areas {lef} {
    set areas {}
    set macro ""
    set pin ""
    set file [open $lef]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            set pin ""
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {$macro ne "" && $pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> area]} {
            dict set areas $macro $pin [expr {[dict exists $areas $macro $pin] ? [dict get $areas $macro $pin] : 0.0} + $area]
        }
    }
    close $file
    return $areas
}

# Violations in a check_antennas report: a list of {instance pin worst_factor}, the factor being the worst ratio
# over its limit among the pin's layers.
proc antenna_violations {report} {
    set violations {}
    set instance ""
    set previous ""
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)/([^/\s]+)\s} $line -> instance pin]} {
            set previous ""
            continue
        }
        if {[regexp {Required ratio:\s+(\S+).*\(VIOLATED\)} $line -> limit]} {
            if {![regexp {ratio:\s+(\S+)} $previous -> ratio] || $instance eq ""} {
                close $file
                error "antenna report $report: a violation without its ratio: $line"
            }
            set factor [expr {$ratio / $limit}]
            set key [list $instance $pin]
            if {![dict exists $violations $key] || [dict get $violations $key] < $factor} {
                dict set violations $key $factor
            }
        }
        set previous $line
    }
    close $file
    set list {}
    dict for {key factor} $violations {
        lappend list [concat $key $factor]
    }
    return $list
}

# Via cut pairs that the kit's extraction joins: a list of {layer xa ya xb yb net_a net_b}.
proc close_cut_pairs {} {
    set def $::build_dir/6_5_fix.cuts.def
    write_def $def
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    set output [exec $python flow/nlec_top/close_cuts.py $def $::tech_lef]
    file delete $def
    set pairs {}
    foreach line [split $output \n] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 7} {
            error "close_cuts.py: a line that is not a pair: $line"
        }
        lappend pairs $line
    }
    return $pairs
}

# The cell pin of a net that stands under a point in um, or NULL.
proc pin_at {net_name x y} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        return NULL
    }
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return $iterm
        }
    }
    return NULL
}

# Cells of the same kind as a master (its name with another drive number) that carry the given pin.
proc same_kind {master pin} {
    set family [regsub {_[0-9]+$} [$master getName] {}]
    set kinds {}
    foreach candidate [[$master getLib] getMasters] {
        set name [$candidate getName]
        if {![regexp {_[0-9]+$} $name] || [regsub {_[0-9]+$} $name {}] ne $family} continue
        if {[$candidate findMTerm $pin] eq "NULL"} continue
        lappend kinds $candidate
    }
    return $kinds
}

set gate_areas [lef_gate_areas $stdcell_lef]
set fixed {}
set unresolved {}
set round 0
set antenna_round 0
set violations_first -1
set cuts_first -1
while 1 {
    check_antennas -report_file $report_dir/6_5_fix_antennas_$round.txt
    set violations [antenna_violations $report_dir/6_5_fix_antennas_$round.txt]
    set cuts [close_cut_pairs]
    if {$violations_first < 0} {
        set violations_first [llength $violations]
        set cuts_first [llength $cuts]
    }
    puts "fix round $round: [llength $violations] antenna pins, [llength $cuts] joined via cut pairs"
    if {(![llength $violations] && ![llength $cuts]) || $round >= $fix_rounds} break

    # Each cell to change, with its new master.
    set changes {}
    foreach violation $violations {
        lassign $violation name pin factor
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "antenna report names an instance that the database does not hold: $name"
        }
        set master [$inst getMaster]
        set kind [$master getName]
        if {![dict exists $gate_areas $kind $pin]} {
            lappend unresolved "antenna $name/$pin ($kind) at [format %.2f $factor] times its limit: no gate area in the LEF"
            continue
        }
        set needed [expr {[dict get $gate_areas $kind $pin] * $factor / (1.0 - $antenna_resize_margin)}]
        set best ""
        foreach candidate [same_kind $master $pin] {
            set candidate_name [$candidate getName]
            if {![dict exists $gate_areas $candidate_name $pin]} continue
            set area [dict get $gate_areas $candidate_name $pin]
            if {$area < $needed} continue
            if {$best eq "" || $area < [dict get $gate_areas $best $pin]} {
                set best $candidate_name
            }
        }
        if {$best eq ""} {
            lappend unresolved "antenna $name/$pin ($kind) at [format %.2f $factor] times its limit: no larger cell of its kind"
            continue
        }
        dict set changes $name $best
        lappend fixed [format "round %d: antenna %s/%s at %.2f times its limit, %s -> %s" $round $name $pin $factor $kind $best]
    }
    foreach pair $cuts {
        lassign $pair layer xa ya xb yb net_a net_b
        set pin_a [pin_at $net_a $xa $ya]
        set pin_b [pin_at $net_b $xb $yb]
        if {$pin_a eq "NULL" || $pin_b eq "NULL" || [$pin_a getInst] ne [$pin_b getInst]} {
            lappend unresolved "joined cuts on $layer at ($xa, $ya) and ($xb, $yb), $net_a and $net_b: not two pins of one cell"
            continue
        }
        set inst [$pin_a getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        if {[dict exists $changes $name]} {
            set master [[ord::get_db] findMaster [dict get $changes $name]]
        }
        set area [expr {[$master getWidth] * [$master getHeight]}]
        set best ""
        foreach candidate [same_kind $master [[$pin_a getMTerm] getName]] {
            if {[$candidate findMTerm [[$pin_b getMTerm] getName]] eq "NULL"} continue
            set candidate_area [expr {[$candidate getWidth] * [$candidate getHeight]}]
            if {$candidate_area <= $area} continue
            if {$best eq "" || $candidate_area < [expr {[$best getWidth] * [$best getHeight]}]} {
                set best $candidate
            }
        }
        if {$best eq ""} {
            lappend unresolved "joined cuts on $layer at ($xa, $ya) and ($xb, $yb) on $name: no larger cell of its kind"
            continue
        }
        dict set changes $name [$best getName]
        lappend fixed [format "round %d: joined cuts on %s at (%s, %s) and (%s, %s), %s and %s, %s -> %s" $round \
            $layer $xa $ya $xb $yb $net_a $net_b [[$inst getMaster] getName] [$best getName]]
    }
    if {![dict size $changes]} break
    incr round

    set old_masters [cell_masters]
    global_route -start_incremental
    dict for {name kind} $changes {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $kind]
    }
    supply_connections
    lassign [legalize_changed $old_masters join_regions] changed nets
    puts "fix round $round: $changed cells changed, $nets nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $report_dir/6_5_fix_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    write_db $work_db
    # The new routes can break the antenna rule on other nets, which get the routed repair's diodes first.
    set diode_round 0
    while {[check_antennas] && $diode_round < $antenna_iterations} {
        repair_antennas $antenna_cell
        legalize_diodes
        supply_connections
        detailed_route -output_drc $report_dir/6_5_fix_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
        write_db $work_db
        incr diode_round
        incr antenna_round
    }
}
write_db $work_db
file rename -force $report_dir/6_5_fix_antennas_$round.txt $report_dir/6_5_fix_antennas.txt

# PARASITICS AND REPORTS
extract_corners $build_dir/6_5_fix
foreach corner {slow fast} {
    file delete $build_dir/6_5_fix_$corner.spef
}
set markers [router_markers 6_5_fix]
set summary [open $report_dir/6_5_fix.txt w]
puts $summary [format "%-22s %d" antenna_pins_before $violations_first]
puts $summary [format "%-22s %d" joined_cuts_before $cuts_first]
puts $summary [format "%-22s %d" fix_rounds $round]
foreach line $fixed {
    puts $summary "  $line"
}
foreach line $unresolved {
    puts $summary "  left: $line"
}
puts $summary [format "%-22s %d" router_markers $markers]
puts $summary [format "%-22s %d" antenna_rounds $antenna_round]
puts $summary [format "%-22s %d" antenna_pins_after [llength $violations]]
puts $summary [format "%-22s %d" joined_cuts_after [llength $cuts]]
puts $summary [corner_slack {slow fast}]
close $summary
puts [exec cat $report_dir/6_5_fix.txt]

file rename -force $work_db $build_dir/6_5_fix.odb
