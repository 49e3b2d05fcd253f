# Flops, clock gates and clock buffers back to LVT

# Timing repair's Vt swaps pass over the list of cells kept out of use, and
# repair_design resizes clock buffers too, so after each repair any flop,
# clock gate, or buffer or inverter driving a clock net that it took to SLVT
# is returned. ASAP7 gives each Vt the same footprint, so nothing moves.
proc lvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(\w+_ASAP7_75t_)SL$} $name -> stem]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|ICG)} $name]} {
    return ${stem}L
  }
  if {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] eq "CLOCK"} {
        return ${stem}L
      }
    }
  }
  return ""
}

set restored {flops 0 gates 0 buffers 0}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_SL $name]} {
    continue
  }
  set master [lvt_master $inst]
  if {$master eq ""} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  set kind [expr {[regexp {^(SDF|DFF)} $name] ? "flops" : [string match ICG* $name] ? "gates" : "buffers"}]
  dict incr restored $kind
}
puts "lvt: returned [dict get $restored flops] flops, [dict get $restored gates] clock gates and\
  [dict get $restored buffers] clock buffers to LVT"
