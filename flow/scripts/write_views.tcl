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
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  puts "views: $views/$name.lef"
}
