# Common setup of the OpenROAD stages

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set macro_masters $::env(MACROS)

# Silence the missing path from clk to the clk_axi port
# clk_axi is generated outside the block and arrives on its own port, so no path from clk can exist inside.
suppress_message STA 1062

# Read the kit views, or the last stage's database
proc load_design {stage} {
  global flow_dir platform_dir sram_dir macro_masters
  if {$stage eq "synth"} {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $macro_masters { read_lef $sram_dir/lef/$master.lef }
  } else {
    read_db $flow_dir/$stage.odb
  }

  # Slow and fast corners
  define_corners slow fast
  read_liberty -corner slow $::env(SLOW_LIB)
  read_liberty -corner fast $::env(FAST_LIB)
  foreach lib $::env(MACRO_SLOW_LIBS) { read_liberty -corner slow $lib }
  foreach lib $::env(MACRO_FAST_LIBS) { read_liberty -corner fast $lib }

  if {$stage eq "synth"} {
    read_verilog $flow_dir/synth.v
    link_design $::env(DESIGN_TOP)
  }

  # Keep the clock gates and odd cells out of sizing and repair
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

# Read the functional constraints at the flow's period
proc read_constraints {} {
  set ::CLK_PERIOD $::env(CLK_PERIOD)
  puts "flow: constraints at $::CLK_PERIOD ns"
  read_sdc constraints/rxba_func.sdc

  # Free the scan enable in the flow
  # Under case analysis its net is a constant, which repair leaves unbuffered, and the shift paths get no hold repair.
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk 0.0 [get_ports scan_en]

  # Leave the scan enable's own paths untimed
  # Every sign-off mode holds scan_en constant, and these paths only gathered hold buffers on the enable pins.
  set_false_path -from [get_ports scan_en]
}

# Set layer parasitics and routing layers
proc set_routing {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Print a stage message
proc step {text} {
  puts "flow: $text"
}
