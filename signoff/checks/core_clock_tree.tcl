source signoff/checks/timing_setup.tcl

# LIMITS
set max_insertion 350.0
set max_skew 80.0

# Every register clock pin of the core clock counts, SRAM clock pins
# included. Arrivals are the late ones at the slow corner, in ps.
set sinks [all_registers -clock core_clk -clock_pins]
if {[llength $sinks] < 1000} {
  error "core_clock_tree: only [llength $sinks] core clock sinks found"
}
set arrivals {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "core_clock_tree: no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals [list [get_full_name $pin] $arrival]
}
set arrivals [lsort -real -index 1 $arrivals]
lassign [lindex $arrivals 0] first earliest
lassign [lindex $arrivals end] last latest
set skew [expr {$latest - $earliest}]

puts [format "core_clock_tree: %d sinks, parasitics %s" [llength $sinks] $parasitics]
puts [format "core_clock_tree: earliest %.1f ps at %s" $earliest $first]
puts [format "core_clock_tree: latest %.1f ps at %s" $latest $last]
set late 0
foreach entry $arrivals {
  if {[lindex $entry 1] > $max_insertion} { incr late }
}
puts "core_clock_tree: $late sinks arrive after $max_insertion ps"
foreach entry [lrange $arrivals end-4 end] {
  puts [format "core_clock_tree: late sink %.1f ps %s" [lindex $entry 1] [lindex $entry 0]]
}
puts [format "FIGURE core_insertion_ps %.1f" $latest]
puts [format "FIGURE core_skew_ps %.1f" $skew]
set failures 0
foreach value [list $latest $skew] limit [list $max_insertion $max_skew] name {insertion skew} {
  if {$value > $limit} {
    puts [format "core_clock_tree: FAIL %s %.1f ps over %.0f ps" $name $value $limit]
    incr failures
  }
}
if {$failures} {
  error "core_clock_tree: $failures figures over their limits"
}
puts "core_clock_tree: pass"
