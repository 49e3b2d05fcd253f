# Scan flop swap

# The kit's scan_replace fails on ASAP7, so every flop is rebuilt here as its
# scan twin with the same instance name. SDFH and SDFL drive only QN, with
# QN = !D as in the DFFHQN and DFFLQN that synthesis maps to, so those swap
# pin for pin. A flop with a true Q output gets an inverter behind QN.
# Scan data in is looped from the flop's own QN until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set inverter [$db findMaster INVx2_ASAP7_75t_L]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
set inverted 0
set kept {}
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_\w+$} $master_name -> edge has_qn drive]} {
    lappend kept "$name ($master_name)"
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_L]
  if {$scan_master == "NULL"} {
    lappend kept "$name ($master_name)"
    continue
  }

  # note the connections, then rebuild the flop
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output [expr {$has_qn == "N" ? "QN" : "Q"}]
  set output_net [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm D] connect $data_net
  [$scan findITerm CLK] connect $clock_net
  [$scan findITerm SE] connect $scan_enable

  # restore a true Q output with an inverter
  if {$has_qn == "N"} {
    set qn_net $output_net
  } else {
    set qn_net [odb::dbNet_create $block "${name}_qn"]
    set restore [odb::dbInst_create $block $inverter "${name}_q"]
    [$restore findITerm A] connect $qn_net
    [$restore findITerm Y] connect $output_net
    incr inverted
  }
  if {$qn_net == "NULL"} {
    set qn_net [odb::dbNet_create $block "${name}_qn"]
  }
  [$scan findITerm QN] connect $qn_net
  [$scan findITerm SI] connect $qn_net
  incr swapped
}

# Return clock gates that the floorplan's timing repair took to SLVT.
source [file join [file dirname [info script]] hold_lvt.tcl]

puts "scan swap: $swapped flops replaced by scan flops, $inverted with an inverter for Q"
if {[llength $kept]} {
  utl::error FLW 903 "no scan twin for [llength $kept] flops: [lrange $kept 0 9]"
}
