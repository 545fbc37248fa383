# The shift constraints with scan_en held by case analysis, as before its switching was timed.
source constraints/nlec_port.shift.sdc
set_case_analysis 1 [get_ports scan_en]
