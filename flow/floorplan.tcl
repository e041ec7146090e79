# Die, memories, keep-out and pins of gavarnie_ec

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cell and memory area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Die size
# The outline is fixed since the RTL freeze: the chip floorplans around a
# 1,611.36 x 1,288.98 um die, 1.25:1. It is the outline that the first full
# pass derived from 46% starting utilization, with 335 rows; the row count is
# 3 modulo 4, so the keep-out's top edge stays off a row boundary. The core is
# inset by whole sites and rows, so that cells sit on the tracks.
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width 1611.36
set die_height 1288.98
set rows [expr {round(($die_height - 2 * $margin_y) / $row_height)}]
if {abs($rows * $row_height + 2 * $margin_y - $die_height) > 1e-6 || $rows % 4 == 2} {
  utl::error FLW 909 "The die height does not give whole rows with the keep-out's top edge off a row boundary"
}
if {abs($die_width / $site_width - round($die_width / $site_width)) > 1e-6} {
  utl::error FLW 910 "The die width is not a whole number of sites"
}
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$die_width - $margin_x}]
set core_uy [expr {$die_height - $margin_y}]

# The rows of the first floorplan are replaced, and the tracks follow the new die.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
# Starting utilization: cells over the core less memories and keep-out
set keepout_side [expr {$die_height / 4}]
set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $macro_area \
  - ($keepout_side - $margin_x) * ($keepout_side - $margin_y)}]
puts [format "Floorplan: die %.2f x %.2f um, cells %.0f um2, memories %.0f um2, starting utilization %.2f%%" \
  $die_width $die_height $cell_area $macro_area [expr {100.0 * $cell_area / $free_area}]]

# Memories
set halo 20.0
set north_masters {RM_IHPSG13_2P_256x32_c2_bm_bist}
set south_masters {RM_IHPSG13_1P_256x32_c2_bm_bist}
set north_macros {}
set south_macros {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $north_masters} { lappend north_macros $inst }
  if {$name in $south_masters} { lappend south_macros $inst }
}
if {[llength $north_macros] != 2 || [llength $south_macros] != 2} {
  utl::error FLW 901 "Expected two 2P and two 1P memories, found [llength $north_macros] and [llength $south_macros]"
}

proc find_macro {macros pattern} {
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  utl::error FLW 902 "No memory instance matches $pattern"
}

set preload [find_macro $north_macros *preload*]
set snapshot [find_macro $north_macros *snapshot*]
set history [find_macro $south_macros *history*]
set delay [find_macro $south_macros *delay*]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The 2P memories sit in the northern corners with their pins facing south.
lassign [macro_size $preload] preload_width preload_height
lassign [macro_size $snapshot] snapshot_width snapshot_height
place_macro -exact -macro_name [$preload getName] -orientation R0 \
  -location [list $core_lx [expr {$core_uy - $preload_height}]]
place_macro -exact -macro_name [$snapshot getName] -orientation R0 \
  -location [list [expr {$core_ux - $snapshot_width}] [expr {$core_uy - $snapshot_height}]]

# Keep-out
# A square of a quarter of the die height in the southeast corner, for the
# chip's process and temperature monitor.
set keepout_size [expr {$die_height / 4}]
set keepout_lx [expr {$die_width - $keepout_size}]
set keepout_uy $keepout_size

# The 1P memories sit on the south edge, mirrored so that their pins face
# north. The delay memory stops one halo short of the keep-out.
lassign [macro_size $history] history_width history_height
lassign [macro_size $delay] delay_width delay_height
place_macro -exact -macro_name [$history getName] -orientation MX -location [list $core_lx $core_ly]
place_macro -exact -macro_name [$delay getName] -orientation MX \
  -location [list [expr {$keepout_lx - $halo - $delay_width}] $core_ly]

set history_ux [expr {$core_lx + $history_width}]
set delay_lx [expr {$keepout_lx - $halo - $delay_width}]
if {$delay_lx - $history_ux < 4 * $halo} {
  utl::error FLW 903 "The 1P memories leave no room for the scan pins between them"
}
set preload_ux [expr {$core_lx + $preload_width}]
set snapshot_lx [expr {$core_ux - $snapshot_width}]
if {$snapshot_lx - $preload_ux < 4 * $halo} {
  utl::error FLW 904 "The 2P memories leave no room for the AHB pins between them"
}

# Memory legality
# The flow stops here on a memory off the manufacturing grid, outside the core
# or over another one.
set grid [expr {round([$tech getManufacturingGrid])}]
set macros [concat $north_macros $south_macros]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 906 "[$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [um $core_lx] || [$box yMin] < [um $core_ly] ||
      [$box xMax] > [um $core_ux] || [$box yMax] > [um $core_uy]} {
    utl::error FLW 907 "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 908 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Halos around the memories
foreach inst [concat $north_macros $south_macros] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_lx, [$box xMin] / double($dbu) - $halo)}] \
    [expr {max($core_ly, [$box yMin] / double($dbu) - $halo)}] \
    [expr {min($core_ux, [$box xMax] / double($dbu) + $halo)}] \
    [expr {min($core_uy, [$box yMax] / double($dbu) + $halo)}]]
}

# Keep-out blockages
create_blockage -region [list $keepout_lx $core_ly $core_ux $keepout_uy]
foreach layer_name {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [um $keepout_lx] 0 [um $die_width] [um $keepout_uy]
}

# Rows are cut back to the keep-out's west side below its top.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [um $keepout_uy] || [$box xMax] <= [um $keepout_lx]} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {([um $keepout_lx] - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \
      $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Pins
# Each interface spreads over its own stretch of its edge, on whole tracks.
set pin_pitch 6.0

proc bus_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend bits [$bterm getName] }
  }
  return [lsort -dictionary $bits]
}

proc place_edge_pins {names edge first last} {
  set count [llength $names]
  if {$count == 0} return
  if {$edge in {west east}} {
    set layer Metal3
    set track 0.42
    set size {0.8 0.3}
  } else {
    set layer Metal2
    set track 0.48
    set size {0.3 0.8}
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {$count > 1 ? ($last - $first) / double($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {round(($first + $index * $step) / $track) * $track}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along 0] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# West: receive samples below the clock in the middle, transmit symbols above
set west_low [concat [bus_bits rx_sample*] rx_valid rst_n]
set west_high [concat tx_valid [bus_bits tx_symbol*]]
set middle [expr {$die_height / 2}]
place_edge_pins $west_low west [expr {$middle - $pin_pitch * [llength $west_low]}] [expr {$middle - $pin_pitch}]
place_edge_pins clk west $middle $middle
place_edge_pins $west_high west [expr {$middle + $pin_pitch}] [expr {$middle + $pin_pitch * [llength $west_high]}]

# East: decoder decisions and the equalized output, above the keep-out
set east_pins [concat [bus_bits dec_early*] [bus_bits dec_final*] [bus_bits eq_*]]
set east_span [expr {$pin_pitch * ([llength $east_pins] - 1)}]
place_edge_pins $east_pins east [expr {$middle - $east_span / 2}] [expr {$middle + $east_span / 2}]

# North: AHB-Lite between the 2P memories, with hclk in the middle
set ahb_inputs [concat hresetn hsel [bus_bits haddr*] [bus_bits htrans*] hwrite [bus_bits hsize*] hready [bus_bits hwdata*]]
set ahb_outputs [concat hreadyout hresp [bus_bits hrdata*]]
set north_first [expr {$preload_ux + $halo}]
set north_last [expr {$snapshot_lx - $halo}]
set north_middle [expr {($north_first + $north_last) / 2}]
place_edge_pins $ahb_inputs north $north_first [expr {$north_middle - 2}]
place_edge_pins hclk north $north_middle $north_middle
place_edge_pins $ahb_outputs north [expr {$north_middle + 2}] $north_last

# South: scan between the 1P memories
set scan_pins [concat scan_en [bus_bits scan_in*] [bus_bits scan_out*]]
place_edge_pins $scan_pins south [expr {$history_ux + 2 * $halo}] [expr {$delay_lx - 2 * $halo}]

# Every pin is placed here, firm, so that the flow's own pin placer has none left.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {FIRM FIXED}} {
    utl::error FLW 905 "Pin [$bterm getName] has no edge in the floorplan"
  }
}
