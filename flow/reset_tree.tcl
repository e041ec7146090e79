# Reset distribution sizing

# The resizer builds the trees of rst_n and hresetn from small buffers for
# fanout alone, and the core reset's recovery then misses by up to one buffer
# level. Every buffer that drives further buffers is made an sg13g2_buf_8,
# which drives the kit's fanout limit of 8 in about 0.2 ns at the slow corner.
# A leaf buffer drives only register pins and becomes an sg13g2_buf_2, since
# sg13g2_buf_8 on all of some thousand leaves cost 2.5% of the cell area.
proc size_reset_trees {ports} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set leaf [[ord::get_db] findMaster sg13g2_buf_2]
  set resized 0
  foreach port $ports {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master]} continue

        set outputs {}
        set drives_buffers 0
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          lappend outputs [$output getNet]
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
              set drives_buffers 1
            }
          }
        }
        set target [expr {$drives_buffers ? $strong : $leaf}]
        if {$master ne [$target getName] && $master ne "sg13g2_buf_16"} {
          $inst swapMaster $target
          incr resized
        }
        lappend nets {*}$outputs
      }
    }
  }
  utl::info FLW 911 "Reset trees: $resized buffers resized"
  return $resized
}
