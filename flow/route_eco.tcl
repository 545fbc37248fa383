# REPAIR ON ROUTED WIRES
# Procedures shared by the repair stages that follow detailed routing, at both levels. Each level's stage reads
# the routed database, extracts its wires, repairs, and routes again what changed.

# EXTRACTION
# The kit's extraction rules are nominal only, and sign-off times the slow corner with 1.12 times the extracted
# capacitance and the fast corner with 0.88 times. With the nominal SPEF the flow read setup 0.12 ns better than
# sign-off on the same routed top (top-route-10: +0.033 ns against -0.088 ns), so these stages read one SPEF a
# corner, scaled alike.
# adjust_rc scales by the ratio of its factor to the one it applied last, and a new extraction keeps that last
# factor. So the factor is set back to 1 after each extraction. Without it, the second extraction came out at 1.27
# times nominal at slow and 1.0 at fast, and the stage reported -0.503 ns where a fresh session read +0.017 ns
# (release-2).
proc extract_corners {prefix} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    foreach {corner factor} {slow 1.12 fast 0.88} {
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef ${prefix}_$corner.spef
    }
    adjust_rc -cc_factor 1.0 -gndc_factor 1.0
    foreach corner {slow fast} {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Only new and resized cells move in legalization. The rest are locked, and placed again after it. The wires of
# every net on a changed cell are taken up. Returns the counts of changed cells and of nets taken up.
proc legalize_changed {old_masters before_legalization} {
    set changed {}
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $old_masters $name] || [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    uplevel #0 $before_legalization
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [list [llength $changed] [dict size $nets]]
}

# The router reads some of its own wires back as non-orthogonal (DRT-1010) and stops, on jogs onto pins off its
# tracks. With those nets' wires taken up it ran, but read the remaining wires with about 260,000 faults that it
# did not reduce (top-route-5). So every signal wire is taken up, and the router starts again from the guides.
proc route_again {stage} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    puts "$count nets routed again from their guides"
    detailed_route -output_drc $::report_dir/${stage}_drc.rpt -droute_end_iter $::route_end_iteration -verbose 1
}

# Router markers in a stage's report, 0 when the router wrote none.
proc router_markers {stage} {
    set report $::report_dir/${stage}_drc.rpt
    if {![file exists $report]} {
        return 0
    }
    return [regexp -all -line {^\s*violation type:} [exec cat $report]]
}
