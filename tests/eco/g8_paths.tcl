# Worst slack of the paths that the G8 change list made, one corner a
# session (CHECK_CORNERS slow or fast): into each synchronizer flop's D pin,
# from the second flop through the buffer and the inverter into the reader,
# and through the valid gate into beat_valid. Setup at the slow corner, hold
# at the fast one.
source signoff/checks/timing_setup.tcl

set corner [lindex $corners 0]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
foreach lane {0 1 2 3} {
  set reader "g_lane\\\[$lane\\\].u_reader"
  set valid_gate eco_g8_lane${lane}_valid_gate
  if {[llength [get_cells -quiet $valid_gate]] == 0} { set valid_gate spare_reader${lane}_aoi21 }
  foreach {what from through to} [list \
      meta {} {} $reader.u_flush_sync.stage1/D \
      sync {} {} $reader.u_flush_sync.stage2/D \
      buffer $reader.u_flush_sync.stage2/CLK eco_g8_lane${lane}_flush_buffer/Y {} \
      inverter $reader.u_flush_sync.stage2/CLK eco_g8_lane${lane}_flush_inverter/Y {} \
      valid {} $valid_gate/Y {}] {
    set options [list -path_delay $delay -group_path_count 1]
    if {$from ne ""} { lappend options -from [get_pins $from] }
    if {$through ne ""} { lappend options -through [get_pins $through] }
    if {$to ne ""} { lappend options -to [get_pins $to] }
    set paths [find_timing_paths {*}$options]
    if {[llength $paths] == 0} { error "g8_paths: no path for lane $lane $what" }
    set path [lindex $paths 0]
    puts [format "g8_paths: %s lane %d %-8s %s slack %6.1f ps from %s to %s" $corner $lane $what $delay \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
