# Extraction settings

# Resistance of each cut layer, in ohms, from the technology LEF
# The platform's RC script sets 2 ohms on Via1 to Via4, a tenth of the 20 ohms that the technology LEF gives. The
# LEF's figures stand for the extracted layout.
proc lef_cut_resistances {lef} {
  set result [dict create]
  set layer ""
  set cut 0
  set file [open $lef]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set result $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $file
  foreach layer {Via1 Via2 Via3 Via4} {
    if {![dict exists $result $layer]} { error "no resistance for $layer in $lef" }
  }
  return $result
}

# Set the LEF's cut resistances in the database, for extraction, and in the estimator, for nets that repair changes
proc set_cut_resistances {} {
  global platform_dir
  set tech [ord::get_db_tech]
  dict for {layer ohms} [lef_cut_resistances $platform_dir/lef/sg13g2_tech.lef] {
    [$tech findLayer $layer] setResistance $ohms
    if {$layer ne "Cont"} { set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] }
  }
}

# Time both corners on a stage's extracted wires
proc read_extracted {stage} {
  global flow_dir
  read_spef -corner slow $flow_dir/${stage}_slow.spef
  read_spef -corner fast $flow_dir/${stage}_fast.spef
}

# Scale the platform's layer capacitance for each corner, as the extraction's corner copies do
# Estimates on global routes then see the same spread as the extracted wires, with the LEF's cut resistances.
proc set_corner_layer_rc {} {
  global platform_dir
  set file [open $platform_dir/setRC.tcl]
  set layers 0
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer r c]} {
      continue
    }
    foreach {corner scale} {slow 1.12 fast 0.88} {
      set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
    }
    incr layers
  }
  close $file
  if {$layers < 5} { error "$platform_dir/setRC.tcl: $layers layer lines, where Metal1 to Metal5 were expected" }
  set_cut_resistances
}
