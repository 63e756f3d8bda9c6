source signoff/checks/timing_setup.tcl

# LIMITS
set max_insertion 120.0
set max_skew 25.0
set max_spread 60.0
set lane_inputs 73

# Every figure is in ps. Clock arrivals are the late ones, taken from the
# hold checks of the capture flops, so insertion and skew come from one
# analysis. All inputs of a lane share one input delay, so the spread of the
# setup arrivals at the D pins is the spread of the pin-to-flop delays. Both
# figures count the outside driver's delay into each pin's load.
proc lane_paths {ports delay corner} {
  find_timing_paths -from $ports -path_delay $delay -corner $corner -group_path_count 1000 -endpoint_path_count 1
}

set failures 0
set table [open $::env(TABLE) w]
puts $table "Parasitics $parasitics, on [file tail $::env(LAYOUT_DEF)].\n"
set columns [list corner "insertion (ps)" "skew (ps)" "data spread (ps)" "setup slack (ps)" "hold slack (ps)"]

foreach lane {0 1 2 3} {
  set ports [get_ports [list lane${lane}_valid lane${lane}_data* lane${lane}_ctrl*]]
  if {[llength $ports] != $lane_inputs} {
    error "lane_clock_table: lane $lane has [llength $ports] inputs"
  }
  set rows {}

  foreach corner $corners {
    set clock_arrivals {}
    set data_arrivals {}
    set data_delays {}
    set setup_slack 1e30
    set hold_slack 1e30

    # A path end lasts only until the next search, so each is read at once.
    set flops {}
    foreach path_end [lane_paths $ports max $corner] {
      set start_path [[$path_end path] start_path]
      set start [$start_path pin]
      dict set flops [get_full_name [[$path_end vertex] pin]] [get_full_name $start]
      lappend data_arrivals [sta::time_sta_ui [$path_end data_arrival_time]]
      lappend data_delays [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - [sta::time_sta_ui [$start_path arrival]]}]
      set setup_slack [expr {min($setup_slack, [sta::time_sta_ui [$path_end slack]])}]
    }
    set inputs [lsort -unique [dict values $flops]]
    if {[dict size $flops] != $lane_inputs || [llength $inputs] != $lane_inputs} {
      error "lane_clock_table: lane $lane has [llength $inputs] inputs timed to [dict size $flops] flops at $corner"
    }
    set hold_ends 0
    foreach path_end [lane_paths $ports min $corner] {
      incr hold_ends
      lappend clock_arrivals [sta::time_sta_ui [[$path_end target_clk_path] arrival]]
      set hold_slack [expr {min($hold_slack, [sta::time_sta_ui [$path_end slack]])}]
    }
    if {$hold_ends != $lane_inputs} {
      error "lane_clock_table: lane $lane has $hold_ends hold checks at $corner"
    }

    set insertion [tcl::mathfunc::max {*}$clock_arrivals]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$clock_arrivals]}]
    set spread [expr {[tcl::mathfunc::max {*}$data_arrivals] - [tcl::mathfunc::min {*}$data_arrivals]}]
    set row [list $corner [format %.1f $insertion] [format %.1f $skew] [format %.1f $spread] \
      [format %.1f $setup_slack] [format %.1f $hold_slack]]
    foreach value [list $insertion $skew $spread] limit [list $max_insertion $max_skew $max_spread] \
        name {insertion skew spread} {
      if {$value > $limit} {
        puts [format "lane_clock_table: FAIL lane %d %s %s %.1f ps over %.0f ps" $lane $corner $name $value $limit]
        incr failures
      }
    }
    puts [format "FIGURE lane%d_%s_insertion_ps %.1f" $lane $corner $insertion]
    puts [format "FIGURE lane%d_%s_skew_ps %.1f" $lane $corner $skew]
    puts [format "FIGURE lane%d_%s_spread_ps %.1f" $lane $corner $spread]
    puts [format "FIGURE lane%d_%s_earliest_clock_ps %.1f" $lane $corner [tcl::mathfunc::min {*}$clock_arrivals]]
    puts [format "FIGURE lane%d_%s_shortest_data_ps %.1f" $lane $corner [tcl::mathfunc::min {*}$data_delays]]
    puts [format "FIGURE lane%d_%s_longest_data_ps %.1f" $lane $corner [tcl::mathfunc::max {*}$data_delays]]
    puts [format "FIGURE lane%d_%s_setup_slack_ps %.1f" $lane $corner $setup_slack]
    puts [format "FIGURE lane%d_%s_hold_slack_ps %.1f" $lane $corner $hold_slack]
    lappend rows $row
  }

  # TABLE
  set widths {}
  foreach column $columns index {0 1 2 3 4 5} {
    set width [string length $column]
    foreach row $rows { set width [expr {max($width, [string length [lindex $row $index]])}] }
    lappend widths $width
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  puts $table "Lane $lane\n[string repeat - [string length "Lane $lane"]]\n"
  puts $table $rule
  puts $table [join [lmap column $columns width $widths { format "%-*s" $width $column }] "  "]
  puts $table $rule
  foreach row $rows {
    puts $table [string trimright [join [lmap value $row width $widths { format "%-*s" $width $value }] "  "]]
  }
  puts $table "$rule\n"
}
close $table

if {$failures} {
  error "lane_clock_table: $failures figures over their limits"
}
puts "lane_clock_table: pass"
