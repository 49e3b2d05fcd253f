# Partition placement and keep-out at the top

# Place each hardened partition where the floorplan puts it, all in R0.
set block [ord::get_db_block]
set placed 0
foreach line [split [exec $::env(PYTHON_EXE) $::env(PROJECT_ROOT)/flow/floorplan.py partitions dmc_top] "\n"] {
  lassign $line name master x y orient
  set inst [$block findInst $name]
  if {$inst == "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 904 "no partition $name of $master in the netlist"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts "placed $name ($master) at $x $y $orient"
  incr placed
}

# Cut the rows that cross an area, keeping the pieces on either side.
proc cut_rows_in {block x0 y0 x1 y1} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orient [$row getOrient]
    set pieces {}
    set left [expr {($x0 - [$box xMin]) / $width}]
    if {$left > 0} {
      lappend pieces [list $row_x $left]
    }
    set right_x [expr {$row_x + int(ceil(double($x1 - $row_x) / $width)) * $width}]
    set right [expr {([$box xMax] - $right_x) / $width}]
    if {$right > 0} {
      lappend pieces [list $right_x $right]
    }
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece x sites
      odb::dbRow_create $block ${name}_$index $site $x $row_y $orient HORIZONTAL $sites $width
      incr index
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
proc to_dbu {dbu values} {
  return [lmap value $values {expr {round($value * $dbu)}}]
}

# Keep the south-west corner free for the thermal and voltage monitor: no
# rows or cells, and no wires on M1 to M7.
lassign [to_dbu $dbu [exec $::env(PYTHON_EXE) $::env(PROJECT_ROOT)/flow/floorplan.py keepout dmc_top]] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
cut_rows_in $block $x0 $y0 $x1 $y1
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
}
puts "keep-out: ($x0 $y0) to ($x1 $y1) dbu, no rows, cells or wires on M1 to M7"

# Leave the strips beside the outer ports without rows: they are narrower
# than a pair of supply straps.
foreach line [split [exec $::env(PYTHON_EXE) $::env(PROJECT_ROOT)/flow/floorplan.py strips dmc_top] "\n"] {
  lassign [to_dbu $dbu $line] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  cut_rows_in $block $x0 $y0 $x1 $y1
  puts "strip without rows: ($x0 $y0) to ($x1 $y1) dbu"
}
