# Buffers at the memory outputs

# A memory's read data can fan out across the die, and its output pins allow
# only 64 fF. Each output gets a buffer of its own just outside the memory's
# halo, so that the memory drives a short, known wire and the buffer the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set offset [expr {round(22.0 * $dbu)}]
set count 0

foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  set box [$memory getBBox]
  set facing_up [string match *MX* [$memory getOrient]]

  foreach iterm [$memory getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue

    set pin_name [[$iterm getMTerm] getName]
    set name "membuf_[$memory getName]_$pin_name"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set short_net [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $short_net
    [$buffer findITerm A] connect $short_net
    [$buffer findITerm X] connect $net

    lassign [$iterm getAvgXY] found x y
    if {$facing_up} {
      set y [expr {[$box yMax] + $offset}]
    } else {
      set y [expr {[$box yMin] - $offset - [$buffer_master getHeight]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
}
global_connect
utl::info FLW 920 "Buffered $count memory outputs"
