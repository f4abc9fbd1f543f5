# Trace of the latest s_axi_rdata clock-to-output and s_axi_wdata setup paths of one base layout at the slow corner
# Run with LAYOUT set to a flow folder and SDC to the func constraints of that layout's views:
#   LAYOUT=build/flow2 SDC=build/views2/rxba/rxba_func.sdc openroad -threads 2 -no_splash -exit runs/views_5/port_paths.tcl
# It reads the views' resolved constraints (ideal input drivers) on the final database and the slow extraction, as
# the slow timing view was written, and writes reports only to its standard output.
set d $::env(LAYOUT)
read_db $d/final.odb
set P $::env(FLOW_HOME)/platforms/ihp-sg13g2
set S $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow
read_liberty -corner slow $P/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach m {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -corner slow $S/${m}_slow_1p08V_125C.lib
}
read_spef -corner slow $d/final_slow.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set fields {cap slew fanout input_pins}
report_checks -to [get_ports s_axi_rdata*] -path_delay max -format full_clock_expanded -fields $fields -digits 3 \
  -group_path_count 3
report_checks -from [get_ports s_axi_wdata*] -path_delay max -format full_clock_expanded -fields $fields -digits 3
