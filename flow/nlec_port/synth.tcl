yosys -import
package require json

source flow/common.tcl
source flow/nlec_port/settings.tcl

set design_file [open $::env(DESIGN_JSON)]
set design_spec [json::json2dict [read $design_file]]
close $design_file
set include_args {}
if {[dict exists $design_spec inc]} {
    foreach directory [dict get $design_spec inc] {
        lappend include_args -I $directory
    }
}

# LIBRARIES
# Mapping uses the slow corner, where the partition is timed.
set liberty [stdcell_lib slow]
read_liberty -lib $liberty
foreach macro $port_macros {
    read_liberty -lib [macro_lib $macro slow]
}
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

# ELABORATION
read_slang -D SYNTHESIS --top $design --ignore-assertions {*}$include_args {*}[dict get $design_spec files]
hierarchy -check -top $design

# COARSE SYNTHESIS
# Booth multipliers take about 4,000 fewer cells than the plain array here.
synth -flatten -booth -top $design -run :fine
synth -top $design -run fine: -noabc
opt -purge

# CELL MAPPING
map_cells $liberty $dont_use_args $clock_period_ps

# NETLIST
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $liberty -liberty [macro_lib $bank_macro slow]
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# CELL MIX
tee -q -o $report_dir/synth_stat.json stat -json -liberty $liberty -liberty [macro_lib $bank_macro slow]
set stat_file [open $report_dir/synth_stat.json]
set stat [json::json2dict [read $stat_file]]
close $stat_file
set counts [dict get $stat design num_cells_by_type]
set areas {}
foreach file [list $liberty [macro_lib $bank_macro slow]] {
    set library [open $file]
    set cell_name ""
    while {[gets $library line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell_name]} continue
        if {$cell_name ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area]} {
            dict set areas $cell_name $area
            set cell_name ""
        }
    }
    close $library
}

set mix {flops 0 clock_gates 0 buffers 0 ties 0 combinational 0 macros 0}
set mix_area {flops 0.0 clock_gates 0.0 buffers 0.0 ties 0.0 combinational 0.0 macros 0.0}
dict for {type count} $counts {
    if {[string match {$*} $type]} {
        error "unmapped cell $type"
    }
    set area [dict get $areas $type]
    if {$type in $port_macros} {
        set kind macros
    } else {
        switch -glob $type {
            sg13g2_*df*    {set kind flops}
            sg13g2_*lgcp*  {set kind clock_gates}
            sg13g2_buf_*   {set kind buffers}
            sg13g2_tie*    {set kind ties}
            default        {set kind combinational}
        }
    }
    dict incr mix $kind $count
    dict set mix_area $kind [expr {[dict get $mix_area $kind] + $count * $area}]
}

set cells 0
dict for {kind count} $mix {
    incr cells $count
}
set logic_area 0.0
foreach kind {flops clock_gates ties combinational} {
    set logic_area [expr {$logic_area + [dict get $mix_area $kind]}]
}
set report [open $report_dir/synth_mix.txt w]
puts $report [format "%-16s %8s %12s" kind cells area_um2]
foreach kind {flops clock_gates combinational ties buffers macros} {
    puts $report [format "%-16s %8d %12.1f" $kind [dict get $mix $kind] [dict get $mix_area $kind]]
}
puts $report [format "%-16s %8d" all_cells $cells]
puts $report [format "%-16s %8d" cells_without_buffers [expr {$cells - [dict get $mix buffers]}]]
puts $report [format "%-16s %12.1f" standard_cell_area_without_buffers_um2 $logic_area]
close $report
log [exec cat $report_dir/synth_mix.txt]
