# Register file placement in the port partition

# Find the buffers' macros by their master, and tell the two buffers apart by
# instance name.
set write_buffer {}
set read_buffer {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp -nocase {write|wbuf|wr_buf} $name]} {
    lappend write_buffer $inst
  } elseif {[regexp -nocase {read|rbuf|rd_buf|return} $name]} {
    lappend read_buffer $inst
  } else {
    utl::error FLW 901 "macro $name belongs to neither buffer"
  }
}
if {[llength $write_buffer] != 5 || [llength $read_buffer] != 5} {
  utl::error FLW 902 "expected five macros a buffer, found [llength $write_buffer] and [llength $read_buffer]"
}

# Stack each buffer in slice order, from the south edge up, with a few rows
# between macros.
set by_name {}
foreach inst [concat $write_buffer $read_buffer] {
  dict set by_name [$inst getName] $inst
}
set write_buffer [lmap name [lsort -dictionary [lmap inst $write_buffer {$inst getName}]] {dict get $by_name $name}]
set read_buffer [lmap name [lsort -dictionary [lmap inst $read_buffer {$inst getName}]] {dict get $by_name $name}]

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set master [[lindex $write_buffer 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set row 0.27
set rows_a_macro [expr {int(ceil($macro_height / $row)) + 3}]
set pitch [expr {$rows_a_macro * $row}]
set stack [expr {4 * $pitch + $macro_height}]
set first [expr {$core_bottom + floor(($core_top - $core_bottom - $stack) / 2 / $row) * $row}]

# Face the pins inward: the write buffer is mirrored on the west edge, the
# read buffer stands as drawn on the east edge.
set east_x [expr {$core_right - $macro_width}]
foreach write $write_buffer read $read_buffer index {0 1 2 3 4} {
  set y [expr {$first + $index * $pitch}]
  place_macro -macro_name [$write getName] -location [list $core_left $y] -orientation MY -exact
  place_macro -macro_name [$read getName] -location [list $east_x $y] -orientation R0 -exact
  puts "placed [$write getName] at $core_left $y MY, [$read getName] at $east_x $y R0"
}
