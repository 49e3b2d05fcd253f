# Clock feeds: a buffer fed from another net of its tree

# Repeaters are BUFx12 at most CTS_MAX_CLOCK_WIRE apart.
set ::skew_spacing [expr {$::env(CTS_MAX_CLOCK_WIRE) * [[ord::get_db_block] getDbUnitsPerMicron]}]
set ::skew_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# the buffer that drives a net, or "" for a port or any other cell
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} { return $inst }
      return ""
    }
  }
  return ""
}

# Feed a leaf from a net through repeaters; returns the new instances and nets.
proc feed_leaf {leaf net index} {
  set block [ord::get_db_block]
  set skew_master $::skew_master
  set skew_spacing $::skew_spacing
  set input [$leaf findITerm A]
  set driver [clock_driver $net]
  lassign [$driver getLocation] x0 y0
  lassign [$leaf getLocation] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(0, int(ceil($length / double($skew_spacing))) - 1)}]
  set made {}
  set from $net
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {double($step) / ($count + 1)}]
    set repeater [odb::dbInst_create $block $skew_master "skew_${index}_$step"]
    $repeater setLocation [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}]
    $repeater setPlacementStatus PLACED
    set to [odb::dbNet_create $block "skew_net_${index}_$step"]
    $to setSigType CLOCK
    [$repeater findITerm A] connect $from
    [$repeater findITerm Y] connect $to
    lappend made $repeater $to
    set from $to
  }
  $input disconnect
  $input connect $from
  return $made
}

proc unfeed_leaf {leaf net made} {
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $net
  foreach {repeater to} $made {
    foreach iterm [$repeater getITerms] { $iterm disconnect }
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $to
  }
}
