# OpenROAD repairs one mode at a time. The flow reads the functional constraints with scan_en and scan_mode left
# free, so that their trees are buffered and the shift paths get their hold repair, timed at the functional period.
# Held by case analysis, scan_mode reached the four partitions unbuffered, with a slew of 4.3 ns (top-route-5).
set ::flow_scan_enable_free 1
source constraints/nlec_top.func.sdc

# SCAN ENABLE AND TEST MODE
# scan_en is held low in functional mode and switches only at the 50 ns shift period, where the shift constraints
# time it. scan_mode is static, set before a test and held through it, and both modes hold it by case analysis.
# Their setup at the functional period is left out of the flow's repair, and their hold stays timed.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
