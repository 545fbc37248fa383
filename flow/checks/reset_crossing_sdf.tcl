source flow/common.tcl
source flow/nlec_top/settings.tcl

set corner $::env(CORNER)
set design_file $::env(DESIGN)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

read_liberty [stdcell_lib $corner]
read_liberty [macro_lib $score_macro $corner]
read_liberty [partition_lib $corner]
if {[file extension $design_file] eq ".odb"} {
    read_db $design_file
    set ::clock_tree_built 1
} else {
    read_kit_lefs $top_macros
    read_lef $partition_lef
    read_verilog $design_file
    link_design $design
    set ::clock_tree_built 0
}
if {$spef ne ""} {
    read_spef $spef
}
# Clear and preset arcs are left out of timing by default, and their delays with them. The reset synchronizer's
# clear-to-output arc is the path that this check is about.
set sta_preset_clear_arcs_enabled 1
read_sdc_strict $func_sdc
sta::worst_slack_cmd max

# IDEAL CLOCKS
# Without a clock tree, STA times the clocks as ideal. The SDF does the same: every wire and every cell arc of the
# clock network gets no delay, where the netlist would otherwise carry a clock port's driver into 1,140 flops
# (7 ns at slow) and a clock gate into up to 176 flops.
set ideal_nets 0
set ideal_arcs 0
if {!$::clock_tree_built} {
    foreach net [get_nets *] {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
            lappend drivers [sta::find_pin [get_property $port full_name]]
        }
        if {[llength $drivers] != 1 || ![sta::is_clock [lindex $drivers 0]]} continue
        set driver [lindex $drivers 0]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            sta::set_assigned_delay -net -from $driver -to $load 0
            incr ideal_nets
            set cell [get_cells -of_objects $load]
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $output]} {
                    sta::set_assigned_delay -cell -from $load -to $output 0
                    incr ideal_arcs
                }
            }
        }
    }
}

# NAMES
# Icarus takes a '.' in an SDF instance name for a level of hierarchy and reads no escaped names, so every instance
# gets a plain name, after the parasitics have been read under the old ones. NAMES maps each new name to its own.
set block [ord::get_db_block]
set taken {}
set renamed 0
set names [open $::env(NAMES) w]
foreach inst [$block getInsts] {
    set old [$inst getName]
    set new [regsub -all {[^A-Za-z0-9_]} [string map {/ __ \\ {}} $old] _]
    if {[dict exists $taken $new]} {
        set index 1
        while {[dict exists $taken ${new}_$index]} {
            incr index
        }
        set new ${new}_$index
    }
    dict set taken $new 1
    if {$new ne $old} {
        $inst rename $new
        incr renamed
        puts $names "$new $old"
    }
}
close $names

write_verilog -remove_cells $fill_cells $::env(NETLIST)
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF)

puts "design      $design_file"
puts "parasitics  [expr {$spef eq "" ? "none" : $spef}]"
puts "corner      $corner, [stdcell_lib $corner]"
puts "clocks      [expr {$::clock_tree_built ? "propagated" : "ideal: $ideal_nets clock wires and $ideal_arcs clock cell arcs at 0"}]"
puts "renamed     $renamed instances"
