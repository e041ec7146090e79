# Buffers at the memory pins

# A memory's read data can fan out across the die, and its output pins allow
# only 64 fF. Each output gets a buffer of its own just outside the memory's
# halo, so that the memory drives a short, known wire and the buffer the rest.
#
# The inputs allow only about 0.6 ns of slew at the slow corner, and an input
# driven from across the die (AHB write data from its port buffer) missed that
# limit after routing by a few percent, however the repair margins were set.
# Each switching input therefore gets a buffer beside the memory as well, so
# that the last wire to the pin is short. Clocks and tied pins are left alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output_master [[ord::get_db] findMaster sg13g2_buf_4]
set input_master [[ord::get_db] findMaster sg13g2_buf_2]
set offset [expr {round(22.0 * $dbu)}]
set outputs 0
set inputs 0

proc memory_pin_driver_is_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  set box [$memory getBBox]
  set facing_up [string match *MX* [$memory getOrient]]

  foreach iterm [$memory getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getSigType] ne "SIGNAL"} continue

    set is_output [$iterm isOutputSignal]
    if {!$is_output} {
      if {[string match *CLK [[$iterm getMTerm] getName]]} continue
      if {[memory_pin_driver_is_tie $net]} continue
    }

    set pin_name [[$iterm getMTerm] getName]
    set name "membuf_[$memory getName]_$pin_name"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set master [expr {$is_output ? $output_master : $input_master}]
    set buffer [odb::dbInst_create $block $master $name]
    set short_net [odb::dbNet_create $block "${name}_net"]

    # The memory keeps the short net on its own side of the buffer
    $iterm disconnect
    $iterm connect $short_net
    if {$is_output} {
      [$buffer findITerm A] connect $short_net
      [$buffer findITerm X] connect $net
      incr outputs
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $short_net
      incr inputs
    }

    lassign [$iterm getAvgXY] found x y
    if {$facing_up} {
      set y [expr {[$box yMax] + $offset}]
    } else {
      set y [expr {[$box yMin] - $offset - [$master getHeight]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
global_connect
utl::info FLW 920 "Buffered $outputs memory outputs and $inputs memory inputs"
