# Supply via pads of odd width

# The kit's decks refuse an M4 or M6 pad whose height, or an M5 or M7 pad
# whose width, is an even multiple of the layer's minimum width. A via onto
# a register file's 0.096 um M4 bar fills the bar's height, and the top,
# which reads the register files' empty layouts, sees that pad alone. Each
# such pad loses one minimum width of enclosure, half on each side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules {M4 {y 0.024} M5 {x 0.024} M6 {y 0.032} M7 {x 0.032}}
set narrowed 0
foreach via [$block getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  foreach side {Bottom Top} {
    set layer [[$params get${side}Layer] getName]
    if {![dict exists $rules $layer]} {
      continue
    }
    lassign [dict get $rules $layer] axis width
    set unit [expr {round($width * $dbu)}]
    set axis [string toupper $axis]
    if {$axis eq "Y"} {
      set cuts [$params getNumCutRows]
    } else {
      set cuts [$params getNumCutCols]
    }
    set cut [$params get${axis}CutSize]
    set spacing [$params get${axis}CutSpacing]
    set enclosure [$params get${axis}${side}Enclosure]
    set size [expr {$cuts * $cut + ($cuts - 1) * $spacing + 2 * $enclosure}]
    if {$size % $unit != 0 || ($size / $unit) % 2 != 0} {
      continue
    }
    set enclosure [expr {$enclosure - $unit / 2}]
    if {$enclosure < 0} {
      utl::error FLW 906 "via [$via getName]: $layer pad of $size cannot narrow"
    }
    $params set${axis}${side}Enclosure $enclosure
    $via setViaParams $params
    incr narrowed
    puts "via widths: [$via getName] $layer pad [expr {$size - $unit}] instead of $size"
  }
}
puts "via widths: $narrowed pads narrowed"
