# Power grid of the top

# supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# The top's rails on M1 and M2 rise by via stacks to upright M9 straps, where
# the bumps land; M1 to M7 stay free for signals.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
# The M9 straps alternate VSS and VDD every 2.5 um, 1.4 um wide with the
# 1.0 um spacing that the deck wants beside wide M9. Sign-off draws each
# partition's current from the points nearest its centre: on a 10 um pitch a
# port's centre lay up to 5 um along its M6 straps from a stack, and the drop
# there was 3.1% (VDD) and 2.9% (VSS) in the project's own check with that
# placement, 2.3% and 1.6% on this pitch. The offset puts a VDD strap within
# about 1 um of each port partition's centre line.
add_pdn_stripe -grid {top} -layer {M9} -width {1.4} -spacing {1.1} -pitch {5.0} -offset {0.4}
add_pdn_connect -grid {top} -layers {M1 M2}
# Each rail's stack to an M9 strap is kept to three cuts wide. At the strap's
# full width (44 cuts, 1.6 um) the stacks' pads on M3 to M8 took about a
# third of the M3 tracks in the rows, and detailed routing of the hub left
# 1,500 shorts to the supplies on M3. The generator's own cut pitch of the
# V6 arrays, 66 nm, leaves 34 nm between cuts, where the deck wants 45; at
# 114 nm every layer of the stack keeps its spacing, and one V5 cut, which
# the M5 to M6 rule allows, carries each stack's current anyway.
add_pdn_connect -grid {top} -layers {M2 M9} -max_columns 3 -cut_pitch 0.114

# Over each partition, M8 straps spread the current across the M9 straps,
# and via stacks reach the partition's M6 straps, which are its supply pins.
# They stay off the rows, where an M8 strap would stop the rails' stacks.
#
# The M8 straps lie in the gaps between the partition's M6 strap pairs, VDD
# and VSS in turn: a stack from M9 down to an M6 strap has pads on M7 and M8,
# and under an M8 strap of the other supply there was no room for them. With
# the M8 straps on the top's own 10 um pitch, the stacks reached 7 of the 27
# VDD straps of a port partition.
proc strap_gap_offset {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set bottoms {}
  set tops {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend bottoms [$box yMin]
          lappend tops [$box yMax]
        }
      }
    }
  }
  set bottoms [lsort -integer $bottoms]
  set tops [lsort -integer $tops]
  if {[llength $bottoms] < 4} {
    utl::error FLW 910 "$master_name has [llength $bottoms] M6 supply straps"
  }
  # first pair: the two lowest straps; the gap runs to the third. The
  # offset is to the M8 strap's centre line.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set gap_low [lindex $tops 1]
  set gap_high [lindex $bottoms 2]
  set pitch [expr {[lindex $bottoms 2] - [lindex $bottoms 0]}]
  if {$pitch != 5400} {
    utl::error FLW 911 "$master_name: M6 strap pairs [expr {$pitch / double($dbu)}] um apart, the M8 straps assume 5.4 um"
  }
  return [expr {($gap_low + $gap_high) / 2.0 / $dbu}]
}

foreach {grid master} {port_straps dmc_port sched_straps dmc_sched} {
  define_pdn_grid -name $grid -voltage_domains {CORE} -macro -cells $master -halo {0 0 0 0}
  add_pdn_stripe -grid $grid -layer {M8} -width {2.0} -spacing {3.4} -pitch {10.8} -starts_with POWER \
    -offset [format %.3f [strap_gap_offset $master]]
  # Three V6 cuts across keep the M7 pad of each stack at 0.52 um, under the
  # deck's 0.64 um width limit for M7 across its direction; at the M9 strap's
  # full width it was 1.54 um.
  add_pdn_connect -grid $grid -layers {M6 M9} -max_columns 3 -cut_pitch 0.114
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}
