# Timing ECO on the routed database

# The routed level is timed at every corner, and cells are moved between
# LVT and SLVT. The two flavours share footprint and pins, so no cell moves
# and no wire changes. repair_timing stopped with a segmentation fault on
# every move it tried on the routed database (grt::GlobalRouter::addDirtyNet
# from swapMaster), so the swaps are made here directly. Where make asks
# for it, nets still over their electrical limits are then repaired with new
# or larger cells and routed again. The final report and GDS are written
# again from the result.
#
# The ECO always starts from the database that detailed routing and fill
# left (6_1_fill_before_eco.odb, saved by make), so that it repeats exactly.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill_before_eco.odb 6_1_fill.sdc

# Time the flow's constraints against the built tree. Sign-off's own
# extraction, where make has run it on this route, is read in preference.
# The parasitics go in before the constraints, whose port budgets start from
# the registers' mean clock arrival: read first, the SDC took that arrival
# without wire delay and gave the input paths 15 ps more slack than sign-off.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
foreach corner $::env(CORNERS) {
  set signoff_spef [file join $spef_dir [dict get {slow SS fast FF typical TT} $corner].spef]
  if {$spef_dir ne "" && [file exists $signoff_spef]} {
    puts "eco: $corner corner parasitics from $signoff_spef"
    read_spef -corner $corner $signoff_spef
  } else {
    puts "eco: $corner corner parasitics from 6_final.spef"
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "eco: before the swaps"
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]

# A report's text, which the report commands print rather than return
proc report_text {args} {
  sta::redirect_string_begin
  catch {{*}$args}
  return [sta::redirect_string_end]
}

# Each flavour's twin of a cell, or NULL
proc twin {inst from to} {
  set name [[$inst getMaster] getName]
  if {![regexp "^(\\w+_ASAP7_75t_)$from\$" $name -> stem]} {
    return "NULL"
  }
  return [[ord::get_db] findMaster ${stem}$to]
}

# Clock buffers: sign-off limits the slew at every clock pin to 60 ps at the
# typical corner. A buffer whose loads come within 2 ps of it moves to
# SLVT, which drives the same load faster; its loads' clock then arrives a
# few ps earlier, which the setup and hold steps below see.
set slew_limit 58.0
set clock_swaps 0
if {[lsearch $::env(CORNERS) typical] >= 0} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    set worst 0.0
    foreach {-> value} [regexp -all -inline {:([0-9.]+)} [report_text report_slews -corner typical $pin]] {
      set worst [expr {max($worst, $value)}]
    }
    if {$worst <= $slew_limit} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm ne "NULL" && $iterm ne ""} {
        dict set drivers [[$iterm getInst] getName] $worst
      }
    }
  }
  dict for {name worst} $drivers {
    set inst [$block findInst $name]
    set master [twin $inst L SL]
    if {$master ne "NULL"} {
      puts [format "eco: clock driver %s to SLVT, its sinks' slew %.1f ps at typical" $name $worst]
      $inst swapMaster $master
      incr clock_swaps
    }
  }
}
puts "eco: $clock_swaps clock drivers moved to SLVT"

# Data nets over the SDC's slew limit: their drivers move to SLVT, which
# sharpens the edge without moving the cell.
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set this_round 0
  foreach line [split [report_text report_check_types -max_slew -violators] "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set iterm [$block findITerm $name]
    if {$iterm == "NULL" || [set net [$iterm getNet]] == "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [twin $inst L SL]
    if {$master != "NULL"} {
      puts "eco: slew at $name, driver [$inst getName] to SLVT"
      $inst swapMaster $master
      incr this_round
    }
  }
  incr slew_swaps $this_round
  if {!$this_round} {
    break
  }
}
puts "eco: $slew_swaps drivers of slow nets moved to SLVT"

# Port register skew. Sign-off holds each port register's clock within a
# limit of the mean arrival at all registers, at SS and TT. Routing left the
# registers on far leaves of the top later than the tree's estimate had them
# (81 ps after the mean at SS in the third build, 31 ps before routing). Each
# register later than the mean by more than the target has the LVT buffer
# nearest it on its clock path moved to SLVT, one buffer a register and
# round, until none is late or no buffer is left. No cell moves. The walk
# up a clock path passes through clock gates: in the eighth build the late
# registers of the write station had SLVT buffers up to their gate and the
# balancing buffers above it still LVT.
set skew_swaps 0
if {[info exists ::env(ECO_PORT_SKEW_TARGET)] && $::env(ECO_PORT_SKEW_TARGET) ne ""} {
  source /opt/signoff/sdc.tcl
  source [file join [file dirname [info script]] port_registers.tcl]
  set skew_target [expr {$::env(ECO_PORT_SKEW_TARGET) * 1e-12}]
  set port_regs [port_registers]
  for {set round 1} {$round <= 12} {incr round} {
    set arrivals [port_register_arrivals $port_regs]
    set late {}
    foreach corner {slow typical} {
      set values [lmap corners [dict values $arrivals] {dict get $corners $corner}]
      set mean [dict get $::port_clock_mean $corner]
      set over 0
      dict for {inst corners} $arrivals {
        if {[dict get $corners $corner] - $mean > $skew_target} {
          dict set late $inst 1
          incr over
        }
      }
      puts [format "eco: port skew round %d at %s: %d registers, mean %.1f ps, earliest %+.1f ps, latest %+.1f ps, %d later than %.0f ps" \
        $round $corner [llength $values] [expr {$mean * 1e12}] [expr {([tcl::mathfunc::min {*}$values] - $mean) * 1e12}] \
        [expr {([tcl::mathfunc::max {*}$values] - $mean) * 1e12}] $over [expr {$skew_target * 1e12}]]
    }
    if {![dict size $late]} {
      break
    }
    set this_round {}
    dict for {inst -} $late {
      set net $::port_clock_net($inst)
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set buffer [$driver getInst]
        if {[dict exists $this_round [$buffer getName]]} {
          break
        }

        # climb through a clock gate, which itself stays LVT
        if {[regexp {^ICG} [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm CLK] getNet]
          continue
        }
        if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
          break
        }
        set master [twin $buffer L SL]
        if {$master ne "NULL"} {
          $buffer swapMaster $master
          dict set this_round [$buffer getName] 1
          break
        }
        set net [[$buffer findITerm A] getNet]
      }
    }
    if {![dict size $this_round]} {
      puts "eco: port skew: no LVT clock buffer left above the late registers"
      break
    }
    puts "eco: port skew round $round: [join [dict keys $this_round]] to SLVT"
    incr skew_swaps [dict size $this_round]
  }
}
puts "eco: $skew_swaps clock buffers moved to SLVT for port register skew"

# Hold into the partitions. The flow's constraints add
# PARTITION_HOLD_UNCERTAINTY on each partition's clock pin, which sign-off
# does not, so this step times those pins with the clock's own uncertainty.
# Where a path into a partition still misses hold by sign-off's measure,
# the LVT buffers on that partition's clock path move to SLVT, nearest the
# pin first, one a round, so that its clock arrives earlier. In the eighth
# build global routing had left the path from axi0_rready into u_port0 at
# -8.4 ps at FF. A swap that leaves setup into the partition, or hold out
# of it, under the margin is undone, and the walk stops there.
set hold_margin 5
set partition_swaps 0
set partition_pins [get_pins -quiet [expr {[info exists ::env(PARTITION_CLOCK_PINS)] ? $::env(PARTITION_CLOCK_PINS) : ""}]]
proc worst_slack_of {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}
if {[llength $partition_pins]} {
  unset_clock_uncertainty -hold $partition_pins
  foreach clock_pin $partition_pins {
    set partition [get_full_name [get_cells -of_objects $clock_pin]]
    set inputs [get_pins -filter "direction == input" $partition/*]
    set outputs [get_pins -quiet -filter "direction == output" $partition/*]
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    for {set round 1} {$round <= 8} {incr round} {
      set hold_into [worst_slack_of -to $inputs -path_delay min]
      puts [format "eco: hold into %s round %d: %+.1f ps" $partition $round $hold_into]
      if {$hold_into >= $hold_margin} {
        break
      }

      # find the nearest LVT buffer above the pin, through SLVT buffers and clock gates
      set buffer "NULL"
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^ICG} $master_name]} {
          set net [[$inst findITerm CLK] getNet]
          continue
        }
        if {![regexp {^BUF} $master_name]} {
          break
        }
        set net [[$inst findITerm A] getNet]
        if {[twin $inst L SL] ne "NULL"} {
          set buffer $inst
          break
        }
      }
      if {$buffer eq "NULL"} {
        puts "eco: hold into $partition: no LVT clock buffer left above its pin"
        break
      }

      # swap it, and undo the swap where setup in or hold out falls short
      set hold_out_before [worst_slack_of -through $outputs -path_delay min]
      $buffer swapMaster [twin $buffer L SL]
      set setup_into [worst_slack_of -to $inputs -path_delay max]
      set hold_out [worst_slack_of -through $outputs -path_delay min]
      if {$setup_into < $hold_margin || $hold_out < min($hold_margin, $hold_out_before)} {
        $buffer swapMaster [twin $buffer SL L]
        puts [format "eco: hold into %s: %s not moved, setup into %+.1f ps, hold out %+.1f ps" \
          $partition [$buffer getName] $setup_into $hold_out]
        break
      }
      puts [format "eco: hold into %s: %s to SLVT, setup into %+.1f ps, hold out %+.1f ps" \
        $partition [$buffer getName] $setup_into $hold_out]
      incr partition_swaps
    }
  }
  set_clock_uncertainty -hold $::env(PARTITION_HOLD_UNCERTAINTY) $partition_pins
}
puts "eco: $partition_swaps clock buffers moved to SLVT for hold into the partitions"

# The SLVT twin of a logic cell; flops, clock gates and clock drivers stay
# LVT, as everywhere in the flow.
proc faster {inst} {
  if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [[$inst getMaster] getName]]} {
    return "NULL"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] eq "CLOCK"} {
      return "NULL"
    }
  }
  return [twin $inst L SL]
}

# Swap the cells of every path that misses the margin, worst first, and
# time again, until none misses it or no cell is left to swap.
set margin 5
set swapped {}
for {set round 1} {$round <= 20} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $ends]} {
    break
  }
  set this_round 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm == "NULL" || $iterm == ""} {
        continue
      }
      set inst [$iterm getInst]
      set master [faster $inst]
      if {$master != "NULL"} {
        $inst swapMaster $master
        dict set swapped [$inst getName] 1
        incr this_round
      }
    }
  }
  puts "eco: round $round, [llength $ends] endpoints under $margin ps, $this_round cells to SLVT"
  if {!$this_round} {
    break
  }
}
puts "eco: [dict size $swapped] cells moved to SLVT"

# A faster cell on a path with little hold slack can break hold at the fast
# corner: such cells go back to LVT, worst path first.
for {set round 1} {$round <= 20} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  if {![llength $ends]} {
    break
  }
  set this_round 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm == "NULL" || $iterm == ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $swapped [$inst getName]]} {
        $inst swapMaster [twin $inst SL L]
        dict unset swapped [$inst getName]
        incr this_round
      }
    }
  }
  puts "eco: hold round $round, [llength $ends] endpoints under 0 ps, $this_round cells back to LVT"
  if {!$this_round} {
    break
  }
}
puts "eco: [dict size $swapped] cells left in SLVT, $clock_swaps clock drivers, $skew_swaps clock buffers for skew, $partition_swaps for partition hold"
report_worst_slack -max
report_worst_slack -min
report_tns

# Pins over the slew, capacitance or fanout limits
proc electrical_violations {} {
  set count 0
  foreach kind {-max_slew -max_capacitance -max_fanout} {
    foreach line [split [report_text report_check_types $kind -violators] "\n"] {
      if {[string match {*(VIOLATED)*} $line]} {
        incr count
      }
    }
  }
  return $count
}

# Nets that a Vt swap cannot bring within the limits are buffered or their
# drivers resized, last, on the parasitics read above, where make asks for
# it (ECO_REPAIR_NETS). Every other cell is held in place while the new and
# resized ones are legalised, and only the nets on those cells lose their
# wires. Detailed routing then runs over the whole level: on dmc_sched, for
# one net, it took 30 minutes and left 218 violations, most of them between
# clock nets and the rails, which the first route had not had.
set violations [electrical_violations]
puts "eco: $violations pins over the slew, capacitance or fanout limits"
set repair_nets [expr {[info exists ::env(ECO_REPAIR_NETS)] && $::env(ECO_REPAIR_NETS) eq "1"}]
if {$violations && !$repair_nets} {
  puts "eco: nets are not repaired at this level (ECO_REPAIR_NETS is not 1)"
}
if {$violations && $repair_nets} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design_helper
  source [file join [file dirname [info script]] hold_lvt.tcl]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $changed] cells added or resized, [dict size $nets] nets routed again"
  global_route -end_incremental

  # Detailed routing can stop on a pin without an access point (DRT-1231),
  # on nets that the repair did not touch. Those nets lose their wires too
  # and routing runs again. The log that the flow writes names the pins.
  set log_file [file join $::env(LOG_DIR) 6_0_eco.log]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1} message]} {
      break
    }
    set handle [open $log_file]
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} [read $handle]]]
    close $handle
    set freed 0
    foreach {line} $pins {
      regexp {Pin (\S+) does not} $line -> pin_name
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [set wire [$net getWire]] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy $wire
      incr freed
    }
    if {$attempt >= 4 || !$freed} {
      error "eco: detailed routing failed ($message), with no more nets to free"
    }
    puts "eco: detailed routing stopped ($message); $freed nets at pins without access lose their wires"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  estimate_parasitics -global_routing
  puts "eco: after the repair, new and rerouted nets on global route estimates"
  report_worst_slack -max
  report_worst_slack -min
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: written 6_1_fill.odb; the final report and GDS follow from it"
