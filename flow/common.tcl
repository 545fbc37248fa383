# KIT
set pdk_dir $::env(PDK_ROOT)/ihp-sg13g2
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_dir $pdk_dir/libs.ref/sg13g2_stdcell
set sram_dir $pdk_dir/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef $stdcell_dir/lef/sg13g2_stdcell.lef

# CORNERS
# Each corner names its standard-cell and SRAM Liberty suffixes. The SRAM fast view is characterized at -55 C.
set corner_libs {
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
    typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C}
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}

proc stdcell_lib {corner} {
    set suffix [dict get $::corner_libs $corner stdcell]
    return $::stdcell_dir/lib/sg13g2_stdcell_$suffix.lib
}

proc macro_lib {macro corner} {
    set suffix [dict get $::corner_libs $corner sram]
    return $::sram_dir/lib/${macro}_$suffix.lib
}

proc macro_lef {macro} {
    return $::sram_dir/lef/$macro.lef
}

# CELLS
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
set tie_hi_cell {sg13g2_tiehi L_HI}
set tie_lo_cell {sg13g2_tielo L_LO}
set latch_map $platform_dir/cells_latch.v

# Scan equivalents of the flops that synthesis maps to. SCD is the scan input and SCE the enable.
set scan_cells {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# FLOORPLAN
set site CoreSite
set site_width 0.48
set row_height 3.78
set manufacturing_grid 0.005

# ROUTING
# Metal1 carries the rails and pin access, so global routing starts at Metal2.
set signal_layer_min Metal2
set signal_layer_max Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# OPENROAD SESSION
proc pin_threads {} {
    set count 4
    if {[info exists ::env(THREADS)]} {
        set count $::env(THREADS)
    }
    set_thread_count $count
}

proc read_kit_lefs {macros} {
    read_lef $::tech_lef
    read_lef $::stdcell_lef
    foreach macro $macros {
        read_lef [macro_lef $macro]
    }
}

# One corner is read plainly. Several corners are defined first, so that each Liberty file joins its own corner.
proc read_corner_libs {corners macros} {
    if {[llength $corners] == 1} {
        set corner [lindex $corners 0]
        read_liberty [stdcell_lib $corner]
        foreach macro $macros {
            read_liberty [macro_lib $macro $corner]
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [stdcell_lib $corner]
        foreach macro $macros {
            read_liberty -corner $corner [macro_lib $macro $corner]
        }
    }
}

# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5 get 0.48 um across and 0.42 um up.
proc kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc kit_routing_layers {} {
    set_routing_layers -signal $::signal_layer_min-$::signal_layer_max
    dict for {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc kit_parasitics {} {
    source $::platform_dir/setRC.tcl
}

proc supply_connections {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
    global_connect
}

# A constraint that matches nothing stops the run.
# repair_timing can string dozens of rebuffer cells in series on a side path and then fail on it. Such series
# buffers are removed, and the caller repairs the path again by sizing. remove_buffers strips every buffer when its
# list is empty, so it only runs on a list that was found.
proc remove_series_rebuffers {} {
    set block [ord::get_db_block]
    set series {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load ne $inst && [string match rebuffer* [$load getName]]
                    && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend series [$inst getName]
            }
        }
    }
    puts "series rebuffer cells: [llength $series]"
    if {[llength $series]} {
        remove_buffers {*}$series
    }
    return [llength $series]
}

proc read_sdc_strict {sdc} {
    tee -quiet -variable messages [list read_sdc $sdc]
    puts -nonewline $messages
    foreach line [split $messages \n] {
        if {[regexp {not found|no valid objects} $line]} {
            error "$sdc: $line"
        }
    }
}

proc load_stage {odb sdc macros corners} {
    read_corner_libs $corners $macros
    read_db $odb
    read_sdc_strict $sdc
    kit_parasitics
    kit_routing_layers
}

proc write_stage {directory name} {
    write_db $directory/$name.odb
    write_sdc $directory/$name.sdc
}

# TIMING VIEWS
# A view's constraints leave out the input drivers, because write_timing_model would count the clock port's driver
# into every arc. The scan enables stay free, so that the view holds the shift arcs too.
proc read_view_sdc {sdc view_sdc} {
    set sdc_file [open $sdc]
    set text "set ::flow_scan_enable_free 1\n"
    foreach line [split [read $sdc_file] \n] {
        if {![string match set_driving_cell* $line]} {
            append text $line \n
        }
    }
    close $sdc_file
    set sdc_file [open $view_sdc w]
    puts -nonewline $sdc_file $text
    close $sdc_file
    read_sdc_strict $view_sdc
}

# CORNER REPORTS
# Worst and total slack of setup and hold at each loaded corner, in the session's parasitics.
proc corner_slack {corners} {
    set lines {}
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            lappend lines [format "%-22s %.3f" ${check}_wns_${corner}_ns \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
            lappend lines [format "%-22s %.3f" ${check}_tns_${corner}_ns \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    return [join $lines \n]
}

# The mean of the early and late clock arrival at a bank's clock pins, taken from the paths into its address pins.
# The worst slack is found first, because the paths are otherwise read before the arrivals are updated.
proc bank_arrival {bank corner} {
    sta::worst_slack_cmd max
    set times {}
    foreach delay {max min} {
        set ends [find_timing_paths -to [get_pins $bank/A_ADDR[*]] -scenes $corner -path_delay $delay]
        lappend times [sta::time_sta_ui [[lindex $ends 0] target_clk_delay]]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# RESETS
# A flop without a reset in the RTL has its RESET_B tied high.
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# CELL MAPPING
# Both levels map their coarse netlist to the kit's cells in the same way. The delay-oriented ABC script maps
# for the clock period, and the buffers that it adds are removed in the floorplan. Every flop is named after the
# register bit that it holds.
proc map_cells {liberty dont_use_args period_ps} {
    techmap -map $::latch_map
    dfflibmap -liberty $liberty {*}$dont_use_args
    opt

    setundef -zero
    set constraint_file $::build_dir/abc.constr
    set constraint [open $constraint_file w]
    puts $constraint "set_driving_cell $::abc_driver"
    puts $constraint "set_load $::abc_load_ff"
    close $constraint
    set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
    abc -script $abc_script -liberty $liberty {*}$dont_use_args -constr $constraint_file -D $period_ps

    splitnets
    opt_clean -purge
    yosys rename -wire -suffix _reg t:sg13g2_*df*
    hilomap -singleton -hicell {*}$::tie_hi_cell -locell {*}$::tie_lo_cell
}

# STAGE REPORTS
# Endpoints at both corners, electrical violators and area, and on request the clock tree and the worst paths.
proc stage_reports {prefix sections} {
    file delete ${prefix}_endpoints.txt ${prefix}_clock.txt
    foreach corner {slow fast} {
        if {"clock" in $sections} {
            report_clock_skew -setup -scenes $corner >> ${prefix}_clock.txt
            report_clock_skew -hold -scenes $corner >> ${prefix}_clock.txt
            report_clock_latency -scenes $corner >> ${prefix}_clock.txt
        }
        report_checks -path_delay max -scenes $corner -group_path_count 30 -format end >> ${prefix}_endpoints.txt
        report_checks -path_delay min -scenes $corner -group_path_count 30 -format end >> ${prefix}_endpoints.txt
    }
    if {"paths" in $sections} {
        report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
            -format full_clock > ${prefix}_paths.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
    report_design_area
}

# DETAILED ROUTE
# Antenna repair adds diodes and routes again, up to the same count of rounds as at global route. The level's
# own steps after each repair are given as a script.
proc route_detailed {stage after_repair} {
    set drc_report $::report_dir/${stage}_drc.rpt
    detailed_route -output_drc $drc_report -output_maze $::report_dir/${stage}_maze.log \
        -droute_end_iter $::route_end_iteration -drc_report_iter_step 5 -verbose 1

    set round 0
    while {[check_antennas] && $round < $::antenna_iterations} {
        repair_antennas $::antenna_cell
        uplevel #0 $after_repair
        supply_connections
        detailed_route -output_drc $drc_report -droute_end_iter $::route_end_iteration -verbose 1
        incr round
    }
    check_antennas -report_file $::report_dir/${stage}_antennas.txt

    set markers 0
    if {[file exists $drc_report]} {
        set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
    }
    set summary [open $::report_dir/$stage.txt w]
    puts $summary [format "%-22s %d" router_markers $markers]
    puts $summary [format "%-22s %d" antenna_rounds $round]
    close $summary
    puts [exec cat $::report_dir/$stage.txt]
    report_design_area
}

# FINAL VIEWS
# Plain fill cells only, because the kit's decap cells break M1.b. Database and DEF are written before
# extraction, which drops the router's patches.
proc write_final_views {} {
    filler_placement $::fill_cells
    supply_connections
    check_placement -verbose
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }

    write_db $::build_dir/6_final.odb
    write_sdc $::build_dir/6_final.sdc
    write_def $::build_dir/6_final.def
    write_verilog -remove_cells $::fill_cells $::build_dir/6_final.v

    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/6_final.spef
    read_spef $::build_dir/6_final.spef
}
