# Power grid of the port partition: the partition's grid, a strap pair at
# the rows beside each macro column, and a grid over each register file

source [file join [file dirname [info script]] pdn_partition.tcl]

# Straps at the rows' macro ends. The rows start 3 um from a column's pins,
# past the halo, and the nearest strap pair of the 5.4 um pitch can miss
# them: the rails then ran 5.2 um to the next pair, with the macros' clock
# buffers and hold buffers on that end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set shape [$macro getBBox]
    if {[$box yMax] <= [$shape yMin] || [$box yMin] >= [$shape yMax]} {
      continue
    }
    if {[$box xMin] >= [$shape xMax]} {
      dict set row_ends west [$box xMin]
    } elseif {[$box xMax] <= [$shape xMin]} {
      dict set row_ends east [$box xMax]
    }
  }
}
if {![dict exists $row_ends west] || ![dict exists $row_ends east]} {
  utl::error FLW 905 "no rows beside the register file columns"
}
set pair [expr {0.12 + 0.072 + 0.12}]
set west_pair [expr {[dict get $row_ends west] / double($dbu) + 0.25}]
set east_pair [expr {[dict get $row_ends east] / double($dbu) - 0.25 - $pair}]
foreach start [list $west_pair $east_pair] {
  add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -starts_with GROUND \
    -pitch {5.4} -offset [format %.3f [expr {$start - $core_left}]] -number_of_straps 1
}

# The macros' supply pins are eighteen M4 bars each. Wide M5 straps at a
# 1.62 um pitch over each macro take them to the M6 straps: with only the
# core grid's two pairs over a macro, its current crossed two cuts at each
# M6 strap and one at each bar.
define_pdn_grid -name {regfile} -voltage_domains {CORE} -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {regfile} -layer {M5} -width {0.312} -spacing {0.144} -pitch {1.62} -offset {0.54}
add_pdn_connect -grid {regfile} -layers {M4 M5}
add_pdn_connect -grid {regfile} -layers {M5 M6}
