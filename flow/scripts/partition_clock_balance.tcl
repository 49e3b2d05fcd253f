# Partition clock pins balanced against the top's registers

# The flat skew check asks every port register of every part to be clocked
# within 62.5 ps of the mean. A partition's port registers are clocked at its
# clock pin's arrival plus the partition's own insertion to them, which the
# partition's flow measures and writes beside its views (PORT_CLOCK, at each
# corner). Each pin's target is the top's mean register arrival less that
# figure. The tree builder balances the pins with the views' clock tree path
# instead, whose range runs from the earliest register inside to the latest:
# in the eighth build the pins came out 120.3 ps apart at SS once routed,
# the scheduler 52 ps early and u_port3 77 ps late against these targets.
#
# The step runs after global routing, on the global route's parasitics,
# and every change is routed before it is timed. The placement estimate is
# too far off for it: it had the eighth build's pins up to 28 ps early and
# the top's registers 29 ps late against the routed extraction, since the
# long clock wires to the pins were routed half as long again as their
# Steiner trees. At the slow corner, in three steps:
#  1. a pin later than its target by more than the tolerance is fed from a
#     net further up its own branch, through repeaters on a straight line at
#     most CTS_MAX_CLOCK_WIRE apart, if that brings it nearer its target; the
#     buffers that then drive nothing are removed;
#  2. while a pin is still late, the top's register tree is delayed at its
#     root, a buffer at a time, while that brings the latest pin nearer its
#     target (step 3 then delays the pins that this makes early);
#  3. a pin earlier than its target by more than the tolerance gets clock
#     buffers in front of the buffer beside it, one at a time, each the size
#     that brings it nearest its target, until it is within the tolerance or
#     no size brings it nearer.
# Sign-off and the flat skew check judge the routed result.

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_feed.tcl]
set ::clock_tree_built 1

# every change routed before it is timed
set ::balance_routed 1
global_route -start_incremental

set block [ord::get_db_block]
set tolerance $::env(PARTITION_CLOCK_TOLERANCE)
set delay_masters {}
foreach name $::env(PARTITION_CLOCK_BUFFERS) {
  lappend delay_masters [[ord::get_db] findMaster $name]
}

# port register insertion of each partition by its master's name, in ps
proc read_port_clock {file corner} {
  set handle [open $file]
  set line [gets $handle]
  close $handle
  if {![regexp {^PORT_CLOCK (\S+) (\S+) registers (\d+) mean ([-0-9.]+) } $line -> master found count mean]
      || $found ne $corner} {
    error "partition clocks: $file: no $corner line to read: '$line'"
  }
  return [list $master $mean]
}
set ::insertion {}
set ::insertion_fast {}
foreach file $::env(PARTITION_PORT_CLOCKS) {
  lassign [read_port_clock $file slow] master mean
  dict set ::insertion $master $mean
  lassign [read_port_clock [string map {_slow.port_clock _fast.port_clock} $file] fast] master mean
  dict set ::insertion_fast $master $mean
}

# the partitions' clock pins, each with the buffer beside it
set ::balance_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $::insertion $master]} {
    error "partition clocks: no port register insertion for $master in PARTITION_PORT_CLOCKS"
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set buffer [clock_driver [$iterm getNet]]
    if {$buffer eq ""} {
      error "partition clocks: [get_full_name $pin] has no clock buffer beside it"
    }
    dict set ::balance_pins [get_full_name $pin] [list $master [$buffer getName]]
  }
}

# arrival at a pin in ps at a corner, by sign-off's measure
proc pin_arrival {name corner} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
  if {![dict exists $found core_clk $corner]} {
    error "partition clocks: no core_clk arrival at $name at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $found core_clk $corner]]
}

# {pin ps} of each pin's arrival less its target at a corner, after a new
# estimate; ::balance_mean holds the top's mean at that corner
proc lateness {{corner slow}} {
  if {$::balance_routed} {
    global_route -end_incremental
    global_route -start_incremental
  }
  estimate_parasitics -global_routing
  set table [expr {$corner eq "slow" ? $::insertion : $::insertion_fast}]
  set ::balance_mean [mean_clock_arrival core_clk $corner]
  set found {}
  dict for {name entry} $::balance_pins {
    lassign $entry master buffer
    dict set found $name [expr {[pin_arrival $name $corner] + [dict get $table $master] - $::balance_mean}]
  }
  return $found
}

proc report_lateness {label {corner slow}} {
  set late [lateness $corner]
  set parts {}
  dict for {name value} $late { lappend parts [format "%s %+.1f" [lindex [split $name /] 0] $value] }
  puts [format "partition clocks: %s, %s, top mean %.1f ps; pins against their targets: %s" $label $corner \
    $::balance_mean [join $parts ", "]]
  return $late
}

# Remove the clock buffers that drive nothing but dummy loads, from a net
# upward, and the dummy loads with them.
proc prune_from {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads {
      if {![string match clkload* [[$iterm getInst] getName]]} { return }
    }
    set driver [clock_driver $net]
    if {$driver eq ""} { return }
    foreach iterm $loads {
      set load [$iterm getInst]
      foreach each [$load getITerms] { $each disconnect }
      odb::dbInst_destroy $load
    }
    set above [[$driver findITerm A] getNet]
    foreach each [$driver getITerms] { $each disconnect }
    puts "partition clocks: [$driver getName] drives nothing now, removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

# Put a buffer of the given master in front of an instance's input A, beside
# it; returns the buffer and its net.
set ::balance_index 0
proc buffer_before {inst master prefix} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set feed [$input getNet]
  while {[$block findInst ${prefix}_$::balance_index] ne "NULL"} {
    incr ::balance_index
  }
  set name ${prefix}_$::balance_index
  incr ::balance_index
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $net $feed]
}

proc unbuffer_before {inst made} {
  lassign $made buffer net feed
  set input [$inst findITerm A]
  $input disconnect
  $input connect $feed
  foreach each [$buffer getITerms] { $each disconnect }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Try each master in front of an instance's input A and keep the one that
# brings a pin (the latest, where none is named) nearest its target, if
# nearer than its lateness now; returns that master and the pin's new
# lateness, or nothing.
proc best_buffer_before {inst masters prefix now {pin ""}} {
  set best ""
  foreach master $masters {
    set made [buffer_before $inst $master $prefix]
    set late [lateness]
    if {$pin eq ""} {
      set trial [tcl::mathfunc::max {*}[dict values $late]]
    } else {
      set trial [dict get $late $pin]
    }
    unbuffer_before $inst $made
    if {$best eq "" || abs($trial) < abs($best_trial)} {
      set best $master
      set best_trial $trial
    }
  }
  if {abs($best_trial) >= abs($now)} { return {} }
  buffer_before $inst $best $prefix
  return [list $best $best_trial]
}

set late [report_lateness "before"]
report_lateness "before" fast

# 1. late pins fed from further up their branch
set index 0
dict for {name entry} $::balance_pins {
  lassign $entry master buffer_name
  set off [dict get $late $name]
  if {$off <= $tolerance} continue
  set buffer [$block findInst $buffer_name]
  set original [[$buffer findITerm A] getNet]
  set best_net $original
  set best_off $off
  set candidate $original
  for {set up 1} {$up <= 8} {incr up} {
    set driver [clock_driver $candidate]
    if {$driver eq ""} break
    set candidate [[$driver findITerm A] getNet]
    if {$candidate eq "NULL" || [clock_driver $candidate] eq ""} break
    set made [feed_leaf $buffer $candidate partition_$index]
    set now [dict get [lateness] $name]
    puts [format "partition clocks: %s from %s, %d repeaters: %+.1f ps against its target" $name [$candidate getName] \
      [expr {[llength $made] / 2}] $now]
    unfeed_leaf $buffer $original $made
    if {abs($now) < abs($best_off)} {
      set best_off $now
      set best_net $candidate
    }
  }
  if {$best_net ne $original} {
    feed_leaf $buffer $best_net partition_$index
    puts [format "partition clocks: %s now fed from %s, %+.1f ps against its target" $name [$best_net getName] $best_off]
    prune_from $original
  }
  incr index
}
set late [report_lateness "after feeding late pins from further up"]

# 2. the register tree delayed while a pin is late
set registers_net [$block findNet core_clk_regs]
if {$registers_net eq "NULL" || [clock_driver $registers_net] eq ""} {
  error "partition clocks: no buffer drives the register tree's net core_clk_regs"
}
set root [clock_driver $registers_net]
set added 0
while {[tcl::mathfunc::max {*}[dict values $late]] > $tolerance} {
  set chosen [best_buffer_before $root $delay_masters clkbuf_regs_delay [tcl::mathfunc::max {*}[dict values $late]]]
  if {$chosen eq ""} break
  lassign $chosen best
  incr added
  set late [lateness]
  puts [format "partition clocks: register tree delayed by a %s, latest pin %+.1f ps against its target" \
    [$best getName] [tcl::mathfunc::max {*}[dict values $late]]]
}
set late [report_lateness "after delaying the register tree by $added buffers"]

# 3. early pins delayed in front of the buffer beside them
dict for {name entry} $::balance_pins {
  lassign $entry master buffer_name
  set buffer [$block findInst $buffer_name]
  set off [dict get $late $name]
  set added 0
  while {$off < -$tolerance} {
    set chosen [best_buffer_before $buffer $delay_masters clkbuf_partition_delay $off $name]
    if {$chosen eq ""} break
    lassign $chosen best off
    incr added
  }
  if {$added} {
    puts [format "partition clocks: %s delayed by %d buffers, %+.1f ps against its target" $name $added $off]
  }
}
set late [report_lateness "after"]
report_lateness "after" fast

# legalise the new buffers and route them
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_partition_clocks.rpt
set ::balance_routed 0

# Estimate on placement once before the global route's estimate. The
# estimator keeps a record of the nets changed above, outside any repair,
# and the next repair stops on it (EST-0104, inconsistent parasitics state);
# the placement estimate clears it, the global route's alone does not.
estimate_parasitics -placement
report_lateness "legalised and routed"
