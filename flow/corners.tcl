# Capacitance scale of each extraction corner

# Sign-off extracts the slow corner with 12% more capacitance than nominal and
# the fast corner with 12% less. The flow's estimates, the timing ECO and the
# hand-off views all scale from this one table.
set ::corner_scales {slow 1.12 fast 0.88}

# Copy a nominal SPEF to one corner by its capacitance unit line. A SPEF whose
# unit line is not '*C_UNIT 1 PF' stops the run, since the copy would otherwise
# keep the nominal capacitance without a word.
proc scale_spef {nominal corner scaled} {
  set scale [dict get $::corner_scales $corner]
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > $scaled
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled} count] || $count != 1} {
    error "$scaled: no '*C_UNIT $scale PF' line after scaling $nominal to the $corner corner"
  }
}
