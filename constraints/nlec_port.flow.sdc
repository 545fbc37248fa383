# OpenROAD repairs one mode at a time. The flow reads the functional constraints with scan_en left free, so that
# the scan enable tree is buffered and the shift paths get their hold repair, timed at the functional period.
set ::flow_scan_enable_free 1
source constraints/nlec_port.func.sdc

# SCAN ENABLE
# scan_en is held low in functional mode and switches only at the 50 ns shift period, where the shift constraints
# time it against its 30 ns input delay. Here its 4.5 ns functional input delay and its tree are held to 20 ns,
# which keeps the tree about 4 ns inside the shift requirement. Left untimed, its buffering became a chain of 40
# buffers with 18 ns from the pin. Its hold stays timed.
set_max_delay 20.0 -from [get_ports scan_en]
