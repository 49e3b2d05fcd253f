# Pin placement from the pin order

# List the ports, let the floorplan generator order them along the edges, and
# place each one on its track.
set ports_file $::env(OBJECTS_DIR)/ports.txt
set pins_file $::env(OBJECTS_DIR)/pins.tcl
set handle [open $ports_file w]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  puts $handle [$bterm getName]
}
close $handle

puts [exec $::env(PYTHON_EXE) $::env(PROJECT_ROOT)/flow/floorplan.py pins $::env(DESIGN_NAME) \
  --ports $ports_file --out $pins_file]
source $pins_file
