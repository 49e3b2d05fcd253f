# Clock arrival at the partitions' port registers

source /opt/signoff/sdc.tcl

# arrival of each register, by instance name, in ps
set arrival [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set seconds [lindex [dict values $corners] 0]
    dict set arrival [get_full_name [$pin instance]] [list $clock [sta::time_sta_ui $seconds]]
  }
}
puts "flat: [dict size $arrival] registers with a clock arrival"

# the registers at both ends of every path through an instance's pins
proc register_of {pin} {
  return [join [lrange [split [get_full_name $pin] /] 0 end-1] /]
}
foreach instance $flat(instances) {
  set near {}
  set far {}
  foreach direction {output input} {
    set pins [boundary_pins $instance $direction]
    foreach end [find_timing_paths -through $pins -path_delay max -group_path_count 10000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
        set register [register_of $pin]
        if {![dict exists $arrival $register]} continue
        if {[part_of $pin] eq $instance} {
          lappend near $register
        } else {
          lappend far $register
        }
      }
    }
  }
  foreach register [lsort -unique $near] {
    lassign [dict get $arrival $register] clock time
    puts "SKEW_REGISTER $instance near $clock [format %.1f $time] $register"
  }
  foreach register [lsort -unique $far] {
    lassign [dict get $arrival $register] clock time
    puts "SKEW_REGISTER $instance far $clock [format %.1f $time] $register"
  }
}
puts "SKEW_DONE"
