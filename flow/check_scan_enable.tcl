source flow/common.tcl
set design $::env(DESIGN)
source flow/$design/settings.tcl
pin_threads

# SESSION
# The shift constraints at the slow corner, with parasitics estimated from placement.
if {$design eq "nlec_top"} {
    read_corner_libs slow $top_macros
    read_liberty [partition_lib slow]
} else {
    read_corner_libs slow $port_macros
}
read_db $::env(ODB)
read_sdc_strict $::env(SDC)
kit_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]

# SCAN ENABLE PINS
# Every scan flop and clock gate takes scan_en on SCE, and a partition on its own scan_en pin.
set expected {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq "nlec_port"} {
        set pin_name scan_en
    } else {
        set pin_name SCE
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set expected [string map {\\ {}} "[$inst getName]/$pin_name"] 1
}
if {[dict size $expected] == 0} {
    puts "MISS: no scan enable pin found in [$::env(ODB)]"
    exit 1
}

# TIMED PATHS
# The switching of scan_en counts as timed at a pin only where a constrained setup path from the port ends there.
set paths [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
set timed {}
set worst {}
foreach path $paths {
    set endpoint [string map {\\ {}} [get_full_name [$path pin]]]
    set slack [$path slack]
    if {![string is double -strict $slack]} continue
    dict set timed $endpoint $slack
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $endpoint]
    }
}
set untimed {}
foreach pin [dict keys $expected] {
    if {![dict exists $timed $pin]} {
        lappend untimed $pin
    }
}

# Sign-off judges the slack, so it is printed here only as a figure.
puts "scan enable pins: [dict size $expected], with a timed path from scan_en: [expr {[dict size $expected] - [llength $untimed]}]"
if {$worst ne ""} {
    puts [format "worst slack from scan_en: %.3f ns at %s" [expr {[lindex $worst 0] * 1e9}] [lindex $worst 1]]
}
if {[llength $untimed]} {
    puts "MISS: [llength $untimed] scan enable pins have no timed path from scan_en, for example [lrange $untimed 0 4]"
    exit 1
}
puts "scan enable check: clean"
