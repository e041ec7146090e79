# Layer and via parasitics by corner

# The platform's estimates are nominal, so they are scaled here for each
# corner as sign-off extracts it, or repair stops short at the slow corner.
source [file join [file dirname [info script]] corners.tcl]

set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_lines [split [read $platform_rc] \n]
close $platform_rc
foreach line $platform_lines {
  if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*\S)\s*$} $line -> command arguments]} continue
  set flags {}
  set values {}
  foreach word $arguments {
    if {$word in {-signal -clock}} { lappend flags $word } else { lappend values $word }
  }
  if {![dict exists $values -capacitance]} {
    $command {*}$flags {*}$values
    continue
  }
  foreach {corner scale} $::corner_scales {
    set scaled [dict replace $values -capacitance [expr {[dict get $values -capacitance] * $scale}]]
    $command -corner $corner {*}$flags {*}$scaled
  }
}

# Via resistance
# The platform gives 2 ohm a cut, the technology LEF 20 (4 and 2.2 on the top
# vias), and sign-off counts the LEF's values.
set tech_lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
foreach line [split [read $tech_lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    set cut 0
  }
}
close $tech_lef
