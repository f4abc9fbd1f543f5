# Final database of the rxba block
source flow/setup.tcl

load_design $::env(FINAL_INPUT)
global_connect
check_placement -verbose
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
