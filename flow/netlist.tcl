source [file join [file dirname [info script]] settings.tcl]

read_stage $::env(NETLIST_STAGE)
write_verilog $::stage_dir/$::design.v
