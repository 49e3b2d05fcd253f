# Flops and clock gates back to LVT

# Timing repair's Vt swaps pass over the list of cells kept out of use, so
# after each repair any flop or clock gate that it took to SLVT is returned.
set restored 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^((?:SDF|DFF|ICG)\w+_ASAP7_75t_)(\w+)$} [[$inst getMaster] getName] -> stem vt] && $vt ne "L"} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}L]
    incr restored
  }
}
puts "lvt: $restored flops and clock gates returned to LVT"
