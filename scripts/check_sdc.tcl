# Read-back check of a written SDC

set sdc $::env(CHECK_SDC)
set views $::env(CHECK_VIEWS)
set tolerance 0.0005

proc say {text} {
  puts "check_sdc: $text"
}

proc fail {text} {
  say "FAIL [file tail $::sdc]: $text"
  exit 1
}

# Refuse a file that still leans on the sign-off tool's installation
set file [open $sdc]
set text [read $file]
close $file
if {[string match "*/opt/signoff*" $text]} { fail "names /opt/signoff" }
foreach line [split $text "\n"] {
  if {[regexp {^\s*source\s} $line]} { fail "sources another file: $line" }
}

# Read the project's figures for the same mode and layout
set expected [dict create]
set file [open $::env(CHECK_FIGURES)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line corner side slack
  dict set expected $corner $side $slack
}
close $file
if {[dict size $expected] != 2} { fail "$::env(CHECK_FIGURES) holds [dict size $expected] corners, where slow and fast were expected" }

# Load the views' netlist and parasitics on every corner
define_corners slow typical fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner typical $::env(TYP_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(MACRO_TYP_LIBS) { read_liberty -corner typical $lib }
foreach lib $::env(MACRO_FAST_LIBS) { read_liberty -corner fast $lib }
read_verilog $views/rxba.v
link_design rxba
foreach corner {slow typical fast} { read_spef -corner $corner $views/rxba_$corner.spef }
say "netlist, parasitics and [file tail $sdc] read"

# Read the constraints and fail on any warning, such as a name that matches nothing
# The missing path from clk to the clk_axi port is expected: clk_axi is generated outside the block and arrives on
# its own port, so no path from clk can exist inside.
suppress_msg 1062
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set output [sta::redirect_string_end]
if {$status} { fail "read_sdc: $message" }
foreach line [split $output "\n"] {
  if {[regexp {^(Warning|Error)} $line]} { fail "read_sdc: $line" }
}

# Compare the worst slacks with the project's constraints on the same layout
set failed 0
foreach corner {slow typical fast} {
  foreach side {max min} {
    set slack [worst_slack -corner $corner -$side]
    if {![dict exists $expected $corner $side]} {
      say [format "%-7s %s slack %.6f ns" $corner $side $slack]
      continue
    }
    set project [dict get $expected $corner $side]
    set verdict PASS
    if {abs($slack - $project) > $tolerance} {
      set verdict FAIL
      set failed 1
    }
    say [format "%s %-7s %s slack %.6f ns, project constraints %.6f ns" $verdict $corner $side $slack $project]
  }
}
if {$failed} { fail "worst slack differs from the project's constraints by more than $tolerance ns" }

set result [open $::env(CHECK_RESULT) w]
puts $result "[file tail $sdc] PASS"
close $result
say "PASS [file tail $sdc]"
