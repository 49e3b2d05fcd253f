# Timing view and abstract of a partition

# The session holds one corner only: with several, every view gets the slow
# corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set stage [expr {[env_var_exists_and_non_empty REPORT_STAGE] ? $::env(REPORT_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the flow's constraints without the boundary driver, which
# write_timing_model would add to every arc.
set ::timing_view 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics of the stage
if {[file exists $::env(RESULTS_DIR)/6_final.spef] && [string match 6_* $stage]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if {![string match {[123]_*} $stage]} {
  set_propagated_clock [all_clocks]
}

# The model must not count the source latency, which the top gives.
set_clock_latency -source 0 [all_clocks]

set views $::env(RESULTS_DIR)/views
file mkdir $views
set name $::env(DESIGN_NAME)
set lib $views/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $lib

# Before the tree the arcs count from an ideal clock, yet the model gives the
# clock pin the unbuilt net's delay as its clock tree path, which the top then
# subtracts from every output arc (400 ps on dmc_port). Write that path as zero.
if {[string match {[123]_*} $stage]} {
  set handle [open $lib]
  set lines [split [read $handle] "\n"]
  close $handle
  set pending 0
  set cleared 0
  set out {}
  foreach line $lines {
    if {[string match {*timing_type : m??_clock_tree_path;*} $line]} {
      set pending 2
    } elseif {$pending && [regsub {values\("[-0-9.]+"\)} $line {values("0.00000")} line]} {
      incr pending -1
      incr cleared
    }
    lappend out $line
  }
  set handle [open $lib w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "views: $cleared clock tree path values set to zero for an ideal clock"
}
puts "views: $lib from $stage"

# Clock arrival at the partition's port registers at this corner, where the
# flow asks for it. After global routing the top brings each partition's
# clock pin to its mean register arrival less this figure
# (flow/scripts/partition_clock_balance.tcl). The timing view cannot give
# it: its clock tree path runs from the earliest register to the latest
# (211 to 299 ps at SS on dmc_port in the eighth build), and the port
# registers sit near the middle.
if {[env_var_exists_and_non_empty VIEW_PORT_CLOCK] && ![string match {[123]_*} $stage]} {
  source [file join [file dirname [info script]] port_registers.tcl]
  set times {}
  dict for {inst corners} [port_register_arrivals [port_registers]] {
    if {[dict size $corners] != 1} {
      error "views: $inst has a clock arrival at [dict size $corners] corners, not one"
    }
    lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  if {![llength $times]} {
    error "views: no port register with a clock arrival"
  }
  set clock_file $views/${name}_${corner}.port_clock
  set handle [open $clock_file w]
  puts $handle [format "PORT_CLOCK %s %s registers %d mean %.2f min %.2f max %.2f" $name $corner [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  close $handle
  puts "views: $clock_file"
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  puts "views: $views/$name.lef"
}
