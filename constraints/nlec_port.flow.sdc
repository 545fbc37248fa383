# OpenROAD repairs one mode at a time. The flow reads the functional constraints with scan_en left free, so that
# the scan enable tree is buffered and the shift paths get their hold repair, timed at the functional period.
set ::flow_scan_enable_free 1
source constraints/nlec_port.func.sdc

# SCAN ENABLE
# scan_en is held low in functional mode and switches only at the 50 ns shift period, where the shift constraints
# time it against its 30 ns input delay. Its setup at the functional period is left out, since the timing-driven
# placer would weight every net of its tree ahead of the design's own paths, and its hold stays timed. Left out
# everywhere, its buffering became a chain of 40 buffers with 18 ns from the pin, so the placement stage holds its
# functional input delay of 4.5 ns and its tree to 20 ns, about 4 ns inside the shift requirement.
if {[info exists ::flow_scan_enable_tree]} {
    set_max_delay 20.0 -from [get_ports scan_en]
} else {
    set_false_path -setup -from [get_ports scan_en]
}
