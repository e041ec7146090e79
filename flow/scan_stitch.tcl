# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set core_chains 7
set band_height [expr {round(40.0 * $dbu)}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The port that a clock pin's net comes from, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} { set next [$iterm getNet]; break }
    }
    set net $next
  }
  return ""
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Scan flops by clock
set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    utl::error FLW 921 "[$inst getName] is clocked from '$root', neither clk nor hclk"
  }
  dict lappend flops $root $inst
}

# Whether a flop takes its D from a flop of the other clock. The first stage of
# an ec_sync counts by its name too, because a buffer may stand in front of it.
proc crosses_domains {inst root scan_masters} {
  if {[string match *_sync*stage1* [$inst getName]]} { return 1 }
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL"} { return 0 }
  set source [driver_of $d_net]
  if {$source eq "NULL" || [[[$source getInst] getMaster] getName] ni $scan_masters} { return 0 }
  return [expr {[clock_root [[[$source getInst] findITerm CLK] getNet]] ne $root}]
}

# Synchronizer first stages: fed by a flop of the other clock, driving only
# the second stage's D. Each rides in front of its second stage, so no chain
# ends on it and its output gains no other load.
set first_stage {}
foreach root {clk hclk} {
  foreach inst [dict get $flops $root] {
    if {![crosses_domains $inst $root $scan_masters]} continue
    set loads {}
    foreach iterm [[output_net $inst] getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
      dict set first_stage [[lindex $loads 0] getInst] $inst
    }
  }
}
set followers [dict values $first_stage]

# Serpentine order: bands from south to north, alternating direction
proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc with_first_stages {ordered first_stage followers} {
  set result {}
  foreach inst $ordered {
    if {$inst in $followers} continue
    if {[dict exists $first_stage $inst]} { lappend result [dict get $first_stage $inst] }
    lappend result $inst
  }
  return $result
}

# Chain contents
set chains {}
set core_order [with_first_stages [serpentine [dict get $flops clk] $band_height] $first_stage $followers]
set total [llength $core_order]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $core_chains}]
  while {$end < $total && [lindex $core_order [expr {$end - 1}]] in $followers} { incr end }
  lappend chains [lrange $core_order $start [expr {$end - 1}]]
  set start $end
}
lappend chains [with_first_stages [serpentine [dict get $flops hclk] $band_height] $first_stage $followers]

# Port buffers
proc port_buffer {location name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Stitching
set index 0
foreach chain $chains {
  if {![llength $chain]} { utl::error FLW 922 "Scan chain $index is empty" }

  # scan_in drives the first SCD through its own buffer
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set buffer [port_buffer [pin_location $in_term] "scan_in_buffer_$index"]
  [$buffer findITerm A] connect [$in_term getNet]
  set net [odb::dbNet_create $block "scan_chain_${index}_in"]
  [$buffer findITerm X] connect $net

  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # The last Q replaces the tie on scan_out, ahead of the port buffer if it has one.
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set port_net [$out_term getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    set sink [[$driver getInst] findITerm A]
    set tie_net [$sink getNet]
    $sink disconnect
  } else {
    set tie_net $port_net
    if {$driver ne "NULL"} { $driver disconnect }
    set buffer [port_buffer [pin_location $out_term] "scan_out_buffer_$index"]
    [$buffer findITerm X] connect $port_net
    set sink [$buffer findITerm A]
  }
  $sink connect $net

  # The tie that held scan_out low goes once it has no load left.
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
    }
  }
  if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} { odb::dbNet_destroy $tie_net }

  puts "Scan chain $index: [llength $chain] flops"
  incr index
}
