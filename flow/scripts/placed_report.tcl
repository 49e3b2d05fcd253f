# Placed timing and size report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[env_var_exists_and_non_empty REPORT_STAGE] ? $::env(REPORT_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# Time the sign-off functional mode, scan held off, on placement parasitics,
# with propagated clocks once the tree is built.
if {![string match {[123]_*} $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
puts "placed report: writing $report"

# setup at the slow corner, hold at the fast one
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report
report_checks -scenes slow -path_delay max -group_path_count 5 \
  -fields {fanout capacitance slew} -format full_clock_expanded >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns -max > $report.wns
report_tns -max >> $report.wns
report_wns -min >> $report.wns
report_tns -min >> $report.wns

# cell counts: all, flops, scan flops, clock gates, buffers, SLVT
set cells 0
set flops 0
set scan 0
set gates 0
set buffers 0
set slvt 0
set macros 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
  if {[string match SDF* $name]} { incr scan }
  if {[string match ICG* $name]} { incr gates }
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [expr {$area / $dbu / $dbu}]
set handle [open $report.cells w]
puts $handle "cells $cells"
puts $handle "flops $flops"
puts $handle "scan_flops $scan"
puts $handle "clock_gates $gates"
puts $handle "buffers $buffers"
puts $handle "slvt_cells $slvt"
puts $handle [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $handle "macros $macros"
puts $handle [format "cell_area_um2 %.1f" $area]
close $handle
report_design_area
puts [exec cat $report.wns $report.cells]
