# Flat timing between the partitions and the top

# Walk every path through the pins of each partition instance, the worst to
# each endpoint, and keep the worst slack between each pair of parts.
set worst [dict create]
foreach instance $flat(instances) {
  foreach direction {output input} {
    set pins [boundary_pins $instance $direction]
    if {![llength $pins]} {
      puts "FLAT_ERROR $instance has no $direction pins"
      continue
    }
    foreach side {max min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 10000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      puts "flat: $instance $direction pins, [expr {$side eq "max" ? "setup" : "hold"}], [llength $ends] endpoints"
      foreach end $ends {
        set start [get_property $end startpoint]
        set stop [get_property $end endpoint]
        set key [list $side [part_of $start] [part_of $stop]]
        set slack [get_property $end slack]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack [get_full_name $start] [get_full_name $stop]]
        }
        dict lappend counted $key [get_full_name $stop]
      }
    }
  }
}

# one line a pair: side, from, to, worst slack, endpoints, worst path
dict for {key found} $worst {
  lassign $key side from to
  lassign $found slack start stop
  set count [llength [lsort -unique [dict get $counted $key]]]
  puts "FLAT_PAIR [expr {$side eq "max" ? "setup" : "hold"}] $from $to [format %.1f $slack] $count $start $stop"
}
puts "FLAT_DONE"
