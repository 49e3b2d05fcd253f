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
write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib
puts "views: $views/${name}_$corner.lib from $stage"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  puts "views: $views/$name.lef"
}
