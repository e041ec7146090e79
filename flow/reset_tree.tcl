# Reset distribution sizing

# The resizer builds the trees of rst_n and hresetn from small buffers for
# fanout alone, and the core reset's recovery then misses by up to one buffer
# level. Every buffer of a reset tree is made an sg13g2_buf_8, which drives the
# kit's fanout limit of 8 in about 0.2 ns at the slow corner.
proc size_reset_trees {ports} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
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
        if {$master ni {sg13g2_buf_8 sg13g2_buf_16}} {
          $inst swapMaster $strong
          incr resized
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  utl::info FLW 911 "Reset trees: $resized buffers resized to [$strong getName]"
  return $resized
}
