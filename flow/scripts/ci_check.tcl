# Constraint, macro and supply checks of a placed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[env_var_exists_and_non_empty REPORT_STAGE] ? $::env(REPORT_STAGE) : "3_3_place_gp"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set faults 0

# Read the mode's constraints. A name that matches nothing shows as an STA
# warning in the log, which the make target counts.
set mode $::env(CHECK_MODE)
puts "ci check: $stage in mode $mode"
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# List the unconstrained endpoints; the make target keeps those of every mode.
set endpoints $::env(OBJECTS_DIR)/unconstrained.$mode.txt
sta::redirect_file_begin $endpoints
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
puts "ci check: unconstrained endpoints listed in $endpoints"

# Macros: placed and fixed, inside the core, on the manufacturing grid, in an
# orientation that their LEF allows, and clear of each other.
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "ci check: macro $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ci check: macro $name lies outside the core"
    incr faults
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "ci check: macro $name is off the manufacturing grid"
    incr faults
  }
  set allowed {R0}
  if {[$master getSymmetryX]} { lappend allowed MX }
  if {[$master getSymmetryY]} { lappend allowed MY }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
  if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
  if {[$inst getOrient] ni $allowed} {
    puts "ci check: macro $name is placed [$inst getOrient], which its LEF does not allow"
    incr faults
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "ci check: macros $name and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}
puts "ci check: [llength $macros] macros checked"

# Supplies: every supply pin of every instance is on its net, and each net's
# grid reaches the fixed instances (macros, taps) from its pins. Cells that
# are not legalised yet are left to the placement check.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne $type} {
      if {$loose < 10} {
        puts "ci check: [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
      }
      incr loose
    }
  }
}
if {$loose} {
  puts "ci check: $loose supply pins unconnected"
  incr faults
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "ci check: supply $net: $message"
    incr faults
  }
}

if {$faults} {
  puts "ci check: FAIL ($faults faults in mode $mode)"
  exit 1
}
puts "ci check: macros and supplies pass in mode $mode"
