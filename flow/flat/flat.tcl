source flow/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set partitions {u_port0 u_port1 u_port2 u_port3}
set period [dict get {func 7.5 shift 50.0} $mode]
set setup_uncertainty 0.22
set hold_uncertainty 0.05
# Setup is signed off at the slow corner, hold at the slow and the fast one.
set judge_setup [expr {$corner eq "slow"}]
set port_groups {
    transmit      {tx_code[*] tx_valid}
    error         {err_data[*] err_valid}
    replica       {rep_data[*] rep_valid}
    configuration {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_lag[*]}
    answer        {cfg_ack cfg_err cfg_rdata[*]}
    command       {cmd_valid cmd_lane[*] cmd_addr[*] cmd_delays[*] cmd_order}
    response      {rsp_valid rsp_code[*] rsp_free[*]}
    test          {rst_n scan_en scan_mode scan_in[*]}
    scan_out      {scan_out[*]}
}
set problems {}
set report [open $out w]

proc capture {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

proc note {text} {
    puts $::report $text
    puts $text
}

# Every file must exist, or the run fails before anything is read.
foreach variable {TOP_NETLIST PORT_NETLIST PORT_BUDGETS} {
    if {![file exists $::env($variable)]} {
        note "MISS: $variable $::env($variable) does not exist"
        exit 1
    }
}
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set port_spef $::env(PORT_SPEF)
foreach file [concat $top_spef $port_spef] {
    if {![file exists $file]} {
        note "MISS: parasitics $file do not exist"
        exit 1
    }
}

# A SPEF must name the design that it is read for, so that one written from another level is refused.
proc spef_design {file} {
    set handle [open $file]
    set design ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*DESIGN\s+"?([^"\s]+)} $line -> design] || [string match {\*NAME_MAP*} $line]} {
            break
        }
    }
    close $handle
    return $design
}

# LIBRARIES
# Sign-off times both levels with the flow platform's Liberty views where the platform has them, and the kit's
# own views elsewhere. The flat run reads the same by default, so that it differs from the two sign-offs only by
# the hierarchy. The flow itself reads the kit's standard-cell views, a later revision that is about 2% slower,
# and VIEWS=kit times the flat design with those.
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "signoff"}]
if {$views ni {signoff kit}} {
    note "MISS: VIEWS is $views, not signoff or kit"
    exit 1
}
proc signoff_lib {file} {
    set copy $::platform_dir/lib/[file tail $file]
    return [expr {[file exists $copy] ? $copy : $file}]
}
set libraries [list [stdcell_lib $corner]]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend libraries [macro_lib $macro $corner]
}
if {$views eq "signoff"} {
    set libraries [lmap library $libraries {signoff_lib $library}]
}
foreach library $libraries {
    read_liberty $library
}

# DESIGN
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design nlec_top

# PARASITICS
# The top's SPEF is read first. A partition's SPEF, read under its instance, adds its side of every boundary net to
# the top's network of that net, while a later read of the top's SPEF would start those nets afresh and drop the
# partition's side.
set spef_messages ""
if {$top_spef ne ""} {
    if {[spef_design $top_spef] ne "nlec_top"} {
        lappend problems "$top_spef is written for [spef_design $top_spef], not nlec_top"
    }
    append spef_messages [capture [list read_spef $top_spef]]
}
if {[spef_design $port_spef] ne "nlec_port"} {
    lappend problems "$port_spef is written for [spef_design $port_spef], not nlec_port"
}
foreach instance $partitions {
    append spef_messages [capture [list read_spef -path $instance $port_spef]]
}
puts -nonewline $spef_messages
set unmatched 0
foreach line [split $spef_messages \n] {
    if {[regexp {not found|not connected|not a pin} $line]} {
        incr unmatched
    }
}
if {$unmatched} {
    lappend problems "$unmatched SPEF names match nothing in the netlists"
}

# CONSTRAINTS
# Clocks are propagated only once the top has a clock tree. Before that both levels are timed with ideal clocks.
set ::clock_tree_built [expr {$::env(TOP_TREE) eq "1"}]
set messages [capture [list read_sdc constraints/nlec_top.$mode.sdc]]
puts -nonewline $messages
foreach line [split $messages \n] {
    if {[regexp {not found|no valid objects} $line]} {
        lappend problems "top SDC: $line"
    }
}

note "flat timing, mode $mode, corner $corner[expr {$views eq "kit" ? ", kit views" : ""}]"
note "top netlist      $::env(TOP_NETLIST)"
note "top parasitics   [expr {$top_spef eq "" ? "none" : $top_spef}]"
note "port netlist     $::env(PORT_NETLIST)"
note "port parasitics  $port_spef"
note "clocks           [expr {$::clock_tree_built ? "propagated" : "ideal (top has no clock tree)"}]"
foreach library $libraries {
    note "liberty          $library"
}

# ANNOTATION
# A driver that nothing loads (a clock tree's dummy load, an SRAM output or an input port that is not used) has no
# net to extract.
proc loaded {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "annotation report names $name, which is no pin"
    }
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                $edges finish
                return 1
            }
        }
        $edges finish
    }
    return 0
}

proc level {name} {
    return [expr {[regexp {^u_port[0-9]+/} $name] ? "partition" : "top"}]
}

# The report lists each driver with one space in front, and under a partially annotated driver each load that its
# parasitics don't reach with two.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set sections 0
set section ""
set missing {top 0 partition 0}
set examples {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
        incr sections
        set section [expr {$partial eq "" ? "unannotated" : "partial"}]
        puts $report $line
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
        if {$section eq "partial" || [loaded $name]} {
            dict incr missing [level $name]
            if {[llength $examples] < 10} {
                lappend examples "$section $name"
            }
        }
    } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partial"} {
        if {[llength $examples] < 10} {
            lappend examples "  load without parasitics $name"
        }
    } elseif {[string trim $line] ne ""} {
        lappend problems "annotation report line not understood: $line"
    }
}
if {$sections != 2} {
    lappend problems "report_parasitic_annotation gives no count of drivers without parasitics"
}
dict for {level count} $missing {
    note "$level drivers without full parasitics: $count"
    if {$count} {
        lappend problems "$count $level drivers without full parasitics"
    }
}
foreach example $examples {
    note "  $example"
}

# SLACK
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
note [format "setup_wns_ns %.3f%s" $setup_wns [expr {$judge_setup ? "" : " (not judged at this corner)"}]]
note [format "setup_tns_ns %.3f" $setup_tns]
note [format "hold_wns_ns  %.3f" $hold_wns]
note [format "hold_tns_ns  %.3f" $hold_tns]
if {$judge_setup && $setup_wns < 0} {
    lappend problems [format "setup slack %.3f ns" $setup_wns]
}
if {$hold_wns < 0} {
    lappend problems [format "hold slack %.3f ns" $hold_wns]
}

# WORST PATHS
puts $report ""
puts $report [capture {report_checks -path_delay min -group_path_count 10 -format end}]
if {$judge_setup} {
    puts $report [capture {report_checks -path_delay max -group_path_count 10 -format end}]
}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded

# PARTITION CLOCK
# Each partition's budgets count from the mean clock arrival at its own registers, as in its SDC. The top's
# registers are listed beside them, because the partitions' flops should see the clock with the top's.
set arrivals {}
set latencies [expr {$::clock_tree_built ? [::clock_arrival::latencies] : {}}]
if {[dict exists $latencies core_clk]} {
    dict for {pin corners} [dict get $latencies core_clk] {
        set instance [lindex [split [sta::get_full_name $pin] /] 0]
        if {$instance ni $partitions} {
            set instance top
        }
        dict for {scene seconds} $corners {
            dict lappend arrivals $instance [sta::time_sta_ui $seconds]
        }
    }
}
set means {}
foreach instance [concat top $partitions] {
    if {[dict exists $arrivals $instance]} {
        set values [dict get $arrivals $instance]
        dict set means $instance [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    } else {
        dict set means $instance 0.0
    }
}
note [format "top registers mean clock arrival %.3f ns" [dict get $means top]]
foreach instance $partitions {
    set mean [dict get $means $instance]
    note [format "%s mean clock arrival %.3f ns, %.3f ns from the top's registers" $instance $mean \
        [expr {$mean - [dict get $means top]}]]
}

# PORT BUDGETS
# The budgets of each port, as the partition's SDC of this mode sets them, read back from the written SDC.
set budgets {}
set handle [open $::env(PORT_BUDGETS)]
foreach line [split [read $handle] \n] {
    if {[regexp {^set_(input|output)_delay\s+(\S+)\s.*-(min|max).*\[get_ports \{(.+)\}\]} $line -> direction value \
            side port]} {
        dict set budgets $port direction $direction
        dict set budgets $port $side $value
    }
}
close $handle
if {![dict size $budgets]} {
    note "MISS: no port budget in $::env(PORT_BUDGETS)"
    exit 1
}

proc arrival {pin side} {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
    return [sta::time_sta_ui [$path arrival]]
}

# The top's share of a port path in the flat design, at the boundary pin on the safe side of the check. Setup takes
# an input at the first pin inside the partition and an output at the last one. Hold takes an input at the last pin
# outside and an output at the first one. Each share counts from the partition's mean arrival, and a margin of zero
# means the flat path meets the partition's budget exactly.
#   setup, input:  latest arrival - mean                                   <= max budget
#   setup, output: period + mean - setup uncertainty - required            <= max budget
#   hold, input:   earliest arrival - mean                                 >= min budget
#   hold, output:  mean + hold uncertainty - required                      >= min budget
proc top_share {instance port direction side} {
    set pin [get_pins $instance/$port]
    set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    set end [lindex $ends 0]
    set points [lreverse [[$end path] pins]]
    set first ""
    set last ""
    for {set index 0} {$index < [llength $points]} {incr index} {
        if {[string match $instance/* [sta::get_full_name [lindex $points $index]]]} {
            if {$first eq ""} {
                set first $index
            }
            set last $index
        }
    }
    if {$first eq ""} {
        return ""
    }
    if {$direction eq "input"} {
        set index [expr {$side eq "max" ? $first : $first - 1}]
    } else {
        set index [expr {$side eq "max" ? $last : $last + 1}]
    }
    if {$index < 0 || $index >= [llength $points]} {
        return ""
    }
    set point [lindex $points $index]
    set mean [dict get $::means $instance]
    set slack [sta::time_sta_ui [$end slack]]
    if {$direction eq "input"} {
        return [expr {[arrival $point $side] - $mean}]
    }
    if {$side eq "max"} {
        set required [expr {[arrival $point max] + $slack}]
        return [expr {$::period + $mean - $::setup_uncertainty - $required}]
    }
    set required [expr {[arrival $point min] - $slack}]
    return [expr {$mean + $::hold_uncertainty - $required}]
}

# Every port is listed in the report, and each group's worst margin of each check is shown.
set checks [expr {$judge_setup ? {max min} : {min}}]
puts $report ""
puts $report [format "%-8s %-14s %-5s %9s %9s %9s" partition port check budget used margin]
set summary {}
set counts {}
foreach instance $partitions {
    dict for {group patterns} $port_groups {
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $instance/$pattern] {
                set port [lindex [split [sta::get_full_name $pin] /] end]
                if {![dict exists $budgets $port]} {
                    lappend problems "$instance/$port has no budget in the partition's SDC"
                    continue
                }
                set direction [dict get $budgets $port direction]
                foreach side $checks {
                    set check [dict get {max setup min hold} $side]
                    set key [list $instance $group $side]
                    dict incr counts $key
                    if {![dict exists $budgets $port $side]} {
                        lappend problems "$instance/$port has no -$side budget in the partition's SDC"
                        continue
                    }
                    set budget [dict get $budgets $port $side]
                    set used [top_share $instance $port $direction $side]
                    if {$used eq ""} {
                        puts $report [format "%-8s %-14s %-5s %9.3f %9s %9s" $instance $port $check $budget - \
                            "untimed"]
                        continue
                    }
                    set margin [expr {$side eq "max" ? $budget - $used : $used - $budget}]
                    puts $report [format "%-8s %-14s %-5s %9.3f %9.3f %9.3f" $instance $port $check $budget $used \
                        $margin]
                    if {![dict exists $summary $key worst] || $margin < [lindex [dict get $summary $key worst] 2]} {
                        dict set summary $key worst [list $budget $used $margin $port]
                    }
                    if {$margin < 0} {
                        lappend problems [format "%s %s misses its %s budget of %.3f ns by %.3f ns" $instance $port \
                            $check $budget [expr {-$margin}]]
                    }
                }
            }
        }
    }
}

note ""
note [format "%-8s %-14s %-5s %5s %9s %9s %9s %s" partition group check ports budget used margin worst]
foreach instance $partitions {
    foreach group [dict keys $port_groups] {
        foreach side $checks {
            set key [list $instance $group $side]
            if {![dict exists $counts $key]} {
                continue
            }
            set count [dict get $counts $key]
            set check [dict get {max setup min hold} $side]
            if {![dict exists $summary $key worst]} {
                note [format "%-8s %-14s %-5s %5d %9s %9s %9s %s" $instance $group $check $count - - - \
                    "no constrained path"]
                continue
            }
            lassign [dict get $summary $key worst] budget used margin port
            note [format "%-8s %-14s %-5s %5d %9.3f %9.3f %9.3f %s" $instance $group $check $count $budget $used \
                $margin $port]
        }
    }
}

# VERDICT
note ""
foreach text $problems {
    note "MISS: $text"
}
note "flat $mode $corner[expr {$views eq "kit" ? " kit" : ""}]: [llength $problems] misses"
close $report
exit [expr {[llength $problems] ? 1 : 0}]
