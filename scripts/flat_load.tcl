# Flat session of every level

# The driver sets the array flat: libs, netlists, top, spefs (instance and
# file pairs, an empty instance for the top), sdcs, tree and derated.
foreach lib $flat(libs) {
  read_liberty $lib
}
foreach netlist $flat(netlists) {
  read_verilog $netlist
}
link_design $flat(top)
puts "flat: linked $flat(top), [llength [get_cells -hierarchical *]] instances"

# parasitics of the top and of each partition instance
foreach {instance spef} $flat(spefs) {
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
  puts "flat: parasitics [file tail $spef] on [expr {$instance eq "" ? $flat(top) : $instance}]"
}
if {[llength $flat(spefs)]} {
  report_parasitic_annotation
}

# constraints of the top, against the built tree when there is one
set ::clock_tree_built $flat(tree)
foreach sdc $flat(sdcs) {
  read_sdc $sdc
}
if {$flat(tree)} {
  set_propagated_clock [all_clocks]
}

# Derate the cells that have only a typical view by 10% each way, as the
# partitions' own constraints do, because the top's constraints never name them.
foreach cell $flat(derated) {
  set lib_cells [get_lib_cells -quiet */$cell]
  if {[llength $lib_cells]} {
    set_timing_derate -early 0.90 -cell_delay $lib_cells
    set_timing_derate -late 1.10 -cell_delay $lib_cells
  }
}

# the part of the design that a pin belongs to: an instance, the top or its ports
proc part_of {pin} {
  global flat
  set name [get_full_name $pin]
  set first [lindex [split $name /] 0]
  if {$first in $flat(instances)} {
    return $first
  }
  if {[string first / $name] < 0} {
    return ports
  }
  return top
}

# the pins of an instance in one direction, clock pins left out
proc boundary_pins {instance direction} {
  global flat
  set found {}
  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == $direction"] {
    if {[lindex [split [get_full_name $pin] /] end] ni $flat(clock_pins)} {
      lappend found $pin
    }
  }
  return $found
}
