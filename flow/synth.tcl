# Synthesis of the rxba block
yosys -import

set flow_dir $::env(FLOW_DIR)
set top $::env(DESIGN_TOP)
set cell_lib $::env(SLOW_LIB)
set macro_libs $::env(MACRO_SLOW_LIBS)
set period_ps [expr {round($::env(CLK_PERIOD) * 1000)}]

# Cells the mapper must not pick
# The kit's clock gates are instantiated by the RTL through rxba_clock_gate and never inferred.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# Read the kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib {*}$macro_libs

# Read the RTL
read_slang --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Generic synthesis, one module at a time
synth -top $top -noabc -run :check

# Name flip-flops after their registers
yosys rename -wire

# Map flip-flops and logic
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
set constraints [open $flow_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 0.006"
close $constraints
abc -script [file join [file dirname [info script]] abc.script] -liberty $cell_lib {*}$dont_use_args \
  -constr $flow_dir/abc.constr -D $period_ps
splitnets
opt_clean -purge

# Tie constants to tie cells
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Report cells by unit before flattening
set stat_libs [list -liberty $cell_lib]
foreach lib $macro_libs { lappend stat_libs -liberty $lib }
tee -o $flow_dir/reports/synth_units.txt stat {*}$stat_libs
tee -o $flow_dir/reports/synth_check.txt check -assert -mapped

# Flatten and write the netlist
# Name every cell after a net of its own module first, so that after flattening each name starts with its unit's
# instance path, which the placement fences select by.
autoname
flatten
opt_clean -purge
tee -o $flow_dir/reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v
