# Port register skew: far leaves of the register tree on branches of their own

# The tree builder balances its levels, not its wires. At the top the
# registers beside u_port3 hang on a leaf 141 um from its driver, and after
# routing they were clocked 85 ps after the mean of the port registers. Each
# leaf whose port registers are clocked more than the target after the mean
# is fed instead from a driver further up its own branch, through repeaters
# at most CTS_MAX_CLOCK_WIRE apart on a straight line, and the driver that
# brings those registers nearest the mean at the slow corner is kept, unless
# it puts some other port register further from the mean than the target
# and than the furthest was before: a move loads the branch net it taps.
# Routing still moves the far leaves by some 30 ps; the ECO corrects that on
# the routed database (flow/scripts/eco.tcl).

# the sign-off's clock arrival measure, which the constraints also use
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

set block [ord::get_db_block]
set skew_target [expr {$::env(CTS_PORT_SKEW_TARGET) * 1e-12}]

source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] clock_feed.tcl]

# {register seconds} of the port registers at the slow corner, and the net
# on each one's clock pin
proc port_latencies {registers} {
  estimate_parasitics -placement
  set found {}
  dict for {inst corners} [port_register_arrivals $registers] {
    if {[dict exists $corners slow]} {
      dict set found $inst [dict get $corners slow]
    }
  }
  return $found
}

# the mean arrival at every register of the clock, at the slow corner, as
# of the last measure
proc clock_mean {} {
  dict get $::port_clock_mean slow
}

# the largest distance of any port register from the mean
proc spread_of {latencies} {
  set mean [clock_mean]
  tcl::mathfunc::max {*}[lmap value [dict values $latencies] {expr {abs($value - $mean)}}]
}

set registers [port_registers]
set latencies [port_latencies $registers]
set mean [clock_mean]
puts [format "clock skew: %d port registers, mean %.1f ps, latest %.1f ps" [dict size $latencies] \
  [expr {$mean * 1e12}] [expr {[tcl::mathfunc::max {*}[dict values $latencies]] * 1e12}]]

# late leaves, latest first
set late {}
dict for {inst time} $latencies {
  if {$time - $mean <= $skew_target} continue
  set leaf [clock_driver $::port_clock_net($inst)]
  if {$leaf eq ""} continue
  set name [$leaf getName]
  if {![dict exists $late $name] || [dict get $late $name] < $time} { dict set late $name $time }
}
set index 0
foreach {name time} [lsort -stride 2 -index 1 -real -decreasing $late] {
  set leaf [$block findInst $name]
  set original [[$leaf findITerm A] getNet]
  set sinks {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set inst [[$iterm getInst] getName]
    if {[dict exists $latencies $inst]} { lappend sinks $inst }
  }
  set best_net $original
  set best_off [expr {abs($time - $mean)}]
  set spread [spread_of [port_latencies $registers]]
  set candidate $original
  for {set up 1} {$up <= 6} {incr up} {
    set driver [clock_driver $candidate]
    if {$driver eq ""} break
    set candidate [[$driver findITerm A] getNet]
    if {$candidate eq "NULL" || [clock_driver $candidate] eq ""} break
    set made [feed_leaf $leaf $candidate $index]
    set now [port_latencies $registers]
    set worst [tcl::mathfunc::max {*}[lmap inst $sinks {dict get $now $inst}]]
    set off [expr {abs($worst - [clock_mean])}]
    set now_spread [spread_of $now]
    puts [format "clock skew: %s from %s, %d repeaters: %.1f ps off the mean, all within %.1f ps" $name [$candidate getName] \
      [expr {[llength $made] / 2}] [expr {$off * 1e12}] [expr {$now_spread * 1e12}]]
    unfeed_leaf $leaf $original $made
    if {$off < $best_off && $now_spread <= max($spread, $skew_target)} {
      set best_off $off
      set best_net $candidate
    }
  }
  if {$best_net ne $original} {
    feed_leaf $leaf $best_net $index
    puts [format "clock skew: %s now fed from %s, %.1f ps off the mean" $name [$best_net getName] [expr {$best_off * 1e12}]]
  }
  incr index
}
set latencies [port_latencies $registers]
set mean [clock_mean]
puts [format "clock skew: after, mean %.1f ps, earliest %.1f ps, latest %.1f ps" [expr {$mean * 1e12}] \
  [expr {[tcl::mathfunc::min {*}[dict values $latencies]] * 1e12}] [expr {[tcl::mathfunc::max {*}[dict values $latencies]] * 1e12}]]
