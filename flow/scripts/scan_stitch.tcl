# Scan chain stitching

# The level's scan ports are tied off in the RTL. After global placement the
# scan flops are joined into chains by location: each clock domain gets its
# share of the chains, in stripes that start and end at the scan pins' edge.
# A synchronizer's first stage is always followed by its own second stage,
# so that a first stage drives nothing but the second stage.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Follow a clock net up through clock gates and buffers to its port.
proc clock_port {net} {
  while {$net != "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Collect the scan flops by clock domain and edge.
set domains {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])} $master -> edge]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    utl::error FLW 910 "scan flop [$inst getName] has no clock from a port"
  }
  dict lappend domains "$port $edge" $inst
  lappend scan_flops $inst
}

# Pair each synchronizer first stage with its second stage, the flop whose
# D it reaches through at most two gates (the stage's reset logic).
proc next_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend found {*}[next_flops [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}
set follower {}
set followers {}
foreach inst $scan_flops {
  if {![regexp {\.stage1(\[\d+\])?(\$.*)?$} [$inst getName]]} {
    continue
  }
  set second [next_flops [[$inst findITerm QN] getNet] 2]
  if {[llength $second] != 1} {
    utl::error FLW 911 "synchronizer stage [$inst getName] reaches [llength $second] flops, not one second stage"
  }
  dict set follower [$inst getName] [lindex $second 0]
  lappend followers [[lindex $second 0] getName]
}

# Ports whose scan output is still tied off carry the level's own chains;
# the others pass a partition's chain.
proc port_index {name} {
  regexp {\[(\d+)\]} $name -> index
  return $index
}
proc tied_off {net} {
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return 1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![regexp {^BUF} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# Remove a net that nothing loads any more, with the buffers and tie cells
# that drove it.
proc remove_dangling {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      return
    }
    set driver [$net getFirstOutput]
    set next "NULL"
    if {$driver != "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
        return
      }
      if {[$inst findITerm A] != "NULL"} {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}
set free {}
set passing {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*} [$bterm getName]]} {
    continue
  }
  if {[tied_off [$bterm getNet]]} {
    lappend free [port_index [$bterm getName]]
  } else {
    lappend passing [port_index [$bterm getName]]
  }
}
set free [lsort -integer $free]
set scan_ports [llength $free]

# Share the chains out by domain size, at least one a domain, largest
# remainder first.
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
if {[dict size $domains] > $scan_ports} {
  utl::error FLW 912 "[dict size $domains] clock domains need more than $scan_ports chains"
}
set shares {}
set given 0
dict for {domain flops} $domains {
  set exact [expr {double([llength $flops]) * $scan_ports / $total}]
  set count [expr {max(1, int($exact))}]
  dict set shares $domain $count
  incr given $count
}
while {$given < $scan_ports} {
  set best ""
  set best_gap -1e9
  dict for {domain flops} $domains {
    set gap [expr {double([llength $flops]) * $scan_ports / $total - [dict get $shares $domain]}]
    if {$gap > $best_gap} {
      set best $domain
      set best_gap $gap
    }
  }
  dict incr shares $best
  incr given
}

# Chains start and end at the die edge that holds the scan pins. Each
# domain is cut across that edge into stripes of equal flop counts, one a
# chain. A chain runs away from the edge through one half of its stripe and
# back through the other, in short bands of alternating direction, so that
# its last flop lies near the scan output.
set die [$block getDieArea]
lassign [[$block findBTerm "scan_out\[[lindex $free 0]\]"] getFirstPinLocation] found pin_x pin_y
set edge_distance [dict create \
  south [expr {$pin_y - [$die yMin]}] north [expr {[$die yMax] - $pin_y}] \
  west [expr {$pin_x - [$die xMin]}] east [expr {[$die xMax] - $pin_x}]]
set edge [lindex [lsort -integer -index 1 [lmap key [dict keys $edge_distance] {list $key [dict get $edge_distance $key]}]] 0 0]
set band_depth [expr {[$block getDbUnitsPerMicron] * 2}]

# Across the edge and away from it, for a location.
proc across_depth {inst edge die} {
  lassign [$inst getLocation] x y
  switch $edge {
    south {return [list $x [expr {$y - [$die yMin]}]]}
    north {return [list $x [expr {[$die yMax] - $y}]]}
    west {return [list $y [expr {$x - [$die xMin]}]]}
    east {return [list $y [expr {[$die xMax] - $x}]]}
  }
}

# Order units by bands of depth, alternating the direction across.
proc band_order {units outward band_depth} {
  set keyed {}
  foreach unit $units {
    lassign [lindex $unit 0] across depth
    set band [expr {$depth / $band_depth}]
    if {!$outward} {
      set band [expr {-$band}]
    }
    set key [expr {$band % 2 ? -$across : $across}]
    lappend keyed [list $band $key [lindex $unit 1]]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Build the chains of each domain. A unit is a flop, or a synchronizer's
# first stage with its second stage right behind it.
set chains {}
dict for {domain flops} $domains {
  set units {}
  foreach inst $flops {
    if {[$inst getName] in $followers} {
      continue
    }
    set members [list $inst]
    if {[dict exists $follower [$inst getName]]} {
      lappend members [dict get $follower [$inst getName]]
    }
    lappend units [list [across_depth $inst $edge $die] $members]
  }
  set units [lsort -integer -index {0 0} $units]
  set count [dict get $shares $domain]
  set length [expr {double([llength $flops]) / $count}]
  set stripe {}
  set taken 0
  set index 0
  foreach unit $units {
    lappend stripe $unit
    incr taken [llength [lindex $unit 1]]
    if {($taken >= round($length * ($index + 1)) && $index < $count - 1) || $unit eq [lindex $units end]} {
      set half [expr {[llength $stripe] / 2}]
      set chain {}
      foreach members [band_order [lrange $stripe 0 [expr {$half - 1}]] 1 $band_depth] {
        lappend chain {*}$members
      }
      foreach members [band_order [lrange $stripe $half end] 0 $band_depth] {
        lappend chain {*}$members
      }
      lappend chains [list $domain $chain]
      set stripe {}
      incr index
    }
  }
}

# Put a buffer between a net and a new one, at a location.
proc add_buffer {name from x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set to [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $to
}

# Drive a new net with a net gated by another, at a location.
proc add_output_gate {name from enable x y} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] $name]
  set to [odb::dbNet_create $block ${name}_net]
  [$gate findITerm A] connect $from
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $to
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $to
}

# The scan outputs are held at 0 outside scan mode. A chain may end on a
# flop without reset, whose output would otherwise stay unknown after reset.
# A buffer follows the gate, since sign-off wants a buffer at every port, and
# the flow's port buffering passes these outputs by.
set scan_mode_port [$block findBTerm scan_mode]
if {$scan_mode_port == "NULL"} {
  utl::error FLW 915 "no scan_mode port"
}
set scan_mode_net [$scan_mode_port getNet]
if {$scan_mode_net == "NULL"} {
  set scan_mode_net [odb::dbNet_create $block scan_mode]
  $scan_mode_port connect $scan_mode_net
}

# Location of a pin, moved just inside the core.
proc inside {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

# Connect each chain: scan input buffer, flop to flop through SI, scan
# output gate and its buffer in place of the tie cell.
set report {}
foreach entry $chains index $free {
  lassign $entry domain chain
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set in_net [$in_port getNet]
  if {$in_net == "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    $in_port connect $in_net
  }
  set previous [add_buffer scan_in_buffer_$index $in_net {*}[inside $in_port]]
  set wiring 0
  set last_xy [lrange [$in_port getFirstPinLocation] 1 2]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    lassign [$inst getLocation] x y
    set wiring [expr {$wiring + abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]
    set last_xy [list $x $y]
  }
  lassign [$out_port getFirstPinLocation] found out_x out_y
  set tail [expr {abs($out_x - [lindex $last_xy 0]) + abs($out_y - [lindex $last_xy 1])}]

  # remove the tie cell that held the output
  set old_net [$out_port getNet]
  $out_port disconnect
  remove_dangling $old_net
  lassign [inside $out_port] gate_x gate_y
  set gate_net [add_output_gate scan_out_gate_$index $previous $scan_mode_net $gate_x $gate_y]
  set out_net [add_buffer scan_out_buffer_$index $gate_net $gate_x $gate_y]
  $out_port connect $out_net
  lappend report "chain $index scan_in\[$index\] scan_out\[$index\] [llength $chain] [llength $chain]"
  set units [$block getDbUnitsPerMicron]
  puts [format "scan stitch: chain %d on %s (%s edge), %d flops, %.0f um from flop to flop, last flop %.1f um from %s" \
    $index [lindex $domain 0] [expr {[lindex $domain 1] eq "H" ? "rising" : "falling"}] [llength $chain] \
    [expr {double($wiring) / $units}] [expr {double($tail) / $units}] [$out_port getName]]
}

# Chains that pass through a partition: follow the scan input through
# buffers to the partition's pin.
foreach index $passing {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set through ""
  while {$through eq "" && $net != "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set through "[$inst getName]:[port_index [[$iterm getMTerm] getName]]"
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  if {$through eq ""} {
    utl::error FLW 914 "scan_in\[$index\] reaches no partition"
  }
  lappend report "chain $index scan_in\[$index\] scan_out\[$index\] 0 0 $through"
}

# Write the chain report in port order.
set handle [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $handle "# chain index, scan input, scan output, flops, inversions, partition chains passed"
foreach line [lsort -dictionary -index 1 $report] {
  puts $handle $line
}
close $handle
puts "scan stitch: [llength $chains] chains of own flops, [llength $passing] through partitions"
