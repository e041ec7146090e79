# Scan flop swap, run once the floorplan exists and before the power grid

set block [ord::get_db_block]
set db [ord::get_db]

# Plain flops and their scan twins, which add SCD and SCE to the same pins
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "scan_en drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[$master isCore] && [$master isSequential] && ![string match *slgcp* $master_name]} {
      utl::error FLW 912 "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]

  # New instance on the old one's nets. SCD stays open until the chains are stitched.
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops"
