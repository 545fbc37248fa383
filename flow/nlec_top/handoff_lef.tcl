source flow/common.tcl
source flow/nlec_top/settings.tcl
pin_threads

read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(OUT)
