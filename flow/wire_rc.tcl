# Wire values for estimates and extraction, per corner as sign-off reads them

# Via resistance
# The platform's setRC.tcl gives every via layer 2 ohms, and the databases keep
# that from stage to stage. Sign-off extracts with the technology LEF's own
# values (20 ohms on Via1 to Via4), so the cut layers get those back here.
proc lef_cut_resistance {lef} {
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set found {}
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      lappend found $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  return $found
}

# Capacitance at each corner
# Sign-off extracts once with the kit's nominal rules and scales the wire
# capacitance by 1.12 at the slow corner and 0.88 at the fast one. Estimates
# take setRC.tcl's values scaled the same way, and extract_corners below
# gives the timer one scaled SPEF per corner.
proc corner_wire_rc {platform scales} {
  source $platform/setRC.tcl
  set tech [ord::get_db_tech]
  foreach {layer ohms} [lef_cut_resistance $platform/lef/sg13g2_tech.lef] {
    [$tech findLayer $layer] setResistance $ohms
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }

  set file [open $platform/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line] || [string match "*-via*" $line]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set index [expr {[lsearch -exact $words -capacitance] + 1}]
    foreach {corner scale} $scales {
      set scaled [lreplace $words $index $index [expr {[lindex $words $index] * $scale}]]
      if {$corner ne ""} {
        lappend scaled -corner $corner
      }
      {*}$scaled
    }
  }
}

# Port budgets count from the registers' mean clock arrival, which the SDC
# takes when it is read. It is read again once the wires are annotated, and the
# SPEF once more after it, since a load that the SDC sets after the SPEF is
# timed wrongly until the SPEF is read again.
proc extract_corners {platform results scales} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/extracted.spef
  set file [open $results/extracted.spef]
  set text [read $file]
  close $file
  foreach {corner scale} $scales {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "extract_corners: no C_UNIT line in $results/extracted.spef"
    }
    set file [open $results/extracted_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $results/extracted_$corner.spef
  }
  read_sdc $::env(SDC_FILE)
  foreach {corner scale} $scales {
    read_spef -corner $corner $results/extracted_$corner.spef
  }
}

set corner_scales {slow 1.12 fast 0.88}
