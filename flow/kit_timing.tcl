# MODES AND CORNERS
set kit_modes {func shift}
set kit_checks {slow {setup hold} fast hold}

# PARASITICS
# Coupling and ground capacitance are scaled by 1.12 at slow and 0.88 at fast, as sign-off scales them. Each corner
# is extracted in a session of its own, because adjust_rc scales by the ratio to its previous factor and a new
# extraction in the same session keeps that factor (the fast SPEF came out at 0.88 / 1.12 of nominal). Sign-off
# also sets the via resistances of the cut layers, but the extraction with the platform's rules ignores them (the
# SPEF came out the same), so they are not set here.
set kit_capacitance_scale {slow 1.12 fast 0.88}

proc kit_spef {corner} {
    return $::build_dir/6_final_kit_$corner.spef
}

proc kit_extract {corner} {
    read_db $::build_dir/6_final.odb
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    set scale [dict get $::kit_capacitance_scale $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef [kit_spef $corner]
}

# ONE MODE AND CORNER
# Several corners in one session mix their clock latencies, so each session loads one. The parasitics are read before
# the constraints, because the port budgets count from the built tree's mean clock arrival.
proc kit_session {mode corner libraries} {
    foreach library $libraries {
        read_liberty $library
    }
    read_db $::build_dir/6_final.odb
    set spef [kit_spef $corner]
    if {![file exists $spef]} {
        error "no parasitics $spef"
    }
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc_strict [dict get [list func $::func_sdc shift $::shift_sdc] $mode]

    set figures [open $::report_dir/6_final_kit_${mode}_$corner.txt w]
    foreach check [dict get $::kit_checks $corner] {
        set side [dict get {setup max hold min} $check]
        puts $figures [format "%s_wns_%s_%s_ns %.3f" $check $mode $corner \
            [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
        puts $figures [format "%s_tns_%s_%s_ns %.3f" $check $mode $corner \
            [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
        puts $figures [format "%s_violations_%s_%s %d" $check $mode $corner [sta::endpoint_violation_count $side]]
    }
    close $figures
    puts [exec cat $::report_dir/6_final_kit_${mode}_$corner.txt]

    if {$mode eq "func" && $corner eq "slow"} {
        set ends [find_timing_paths -path_delay max -group_path_count 100 -sort_by_slack]
        sta::set_report_path_format end
        sta::set_report_path_digits 3
        sta::redirect_file_begin $::report_dir/6_final_kit_endpoints.txt
        sta::report_path_ends [lrange $ends 0 99]
        sta::redirect_file_end
    }
}

# SESSIONS
# Each session gets a script and a log of its own in the logs folder. The sessions run side by side, one thread
# each, as many at once as the stage has threads.
proc kit_sessions {commands} {
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    set names [dict keys $commands]
    set batch [sta::thread_count]
    for {set first 0} {$first < [llength $names]} {incr first $batch} {
        set channels {}
        foreach name [lrange $names $first [expr {$first + $batch - 1}]] {
            set session $::build_dir/logs/6_final_kit_$name
            set script [open $session.tcl w]
            puts $script "source flow/common.tcl"
            puts $script "source flow/$::design/settings.tcl"
            puts $script "source flow/kit_timing.tcl"
            puts $script [dict get $commands $name]
            close $script
            set command [list $openroad -no_init -no_splash -threads 1 -exit $session.tcl]
            lappend channels [open "|$command >& $session.log" w] $session.log
        }
        foreach {channel log} $channels {
            if {[catch {close $channel} message]} {
                error "kit views session failed, see $log: $message"
            }
        }
    }
}

# REPORT
# The final database is timed as sign-off times it, but with the kit's current Liberty views, which the flow reads.
# Sign-off reads the flow platform's copy where it has one, an earlier revision about 2% faster. A miss is reported
# and never stops the stage, but a figure that a session did not give does.
proc kit_report {views} {
    set start [clock seconds]
    file delete {*}[glob -nocomplain $::report_dir/6_final_kit*] [kit_spef slow] [kit_spef fast]

    set extractions {}
    foreach corner [dict keys $::kit_checks] {
        dict set extractions extract_$corner [list kit_extract $corner]
    }
    kit_sessions $extractions

    set timings {}
    foreach mode $::kit_modes {
        foreach corner [dict keys $::kit_checks] {
            dict set timings ${mode}_$corner [list kit_session $mode $corner [dict get $views $corner]]
        }
    }
    kit_sessions $timings

    set report [open $::report_dir/6_final_kit.txt w]
    puts $report [format "%-30s %s" views "kit Liberty, extracted parasitics scaled for each corner"]
    dict for {corner libraries} $views {
        foreach library $libraries {
            puts $report [format "%-30s %s" liberty_$corner $library]
        }
        puts $report [format "%-30s %s" parasitics_$corner [kit_spef $corner]]
    }
    foreach mode $::kit_modes {
        dict for {corner checks} $::kit_checks {
            set file $::report_dir/6_final_kit_${mode}_$corner.txt
            set channel [open $file]
            set figures [read $channel]
            close $channel
            foreach check $checks {
                foreach name [list ${check}_wns_${mode}_${corner}_ns ${check}_tns_${mode}_${corner}_ns \
                        ${check}_violations_${mode}_$corner] {
                    if {![regexp -line "^$name (\\S+)\$" $figures -> value] || ![string is double -strict $value]} {
                        close $report
                        error "$file: no figure $name"
                    }
                    set met [expr {[string match *_violations_* $name] ? $value == 0 : $value >= 0}]
                    puts $report [format "%-30s %9s  %s" $name $value [expr {$met ? "met" : "missed"}]]
                }
            }
        }
    }
    close $report

    if {![file exists $::report_dir/6_final_kit_endpoints.txt]
            || ![regexp -line {VIOLATED|MET} [exec cat $::report_dir/6_final_kit_endpoints.txt]]} {
        error "no endpoints in $::report_dir/6_final_kit_endpoints.txt"
    }
    puts [exec cat $::report_dir/6_final_kit.txt]
    puts "kit views report: [expr {[clock seconds] - $start}] s"
}
