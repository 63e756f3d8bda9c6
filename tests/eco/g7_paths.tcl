# Worst slack of the paths that the G7 change list made, one corner a
# session (CHECK_CORNERS slow or fast): into each flag's D pin, through each
# XOR2 to the reader's control gate, and through each buffer to the activity
# gate. Setup at the slow corner, hold at the fast one.
source signoff/checks/timing_setup.tcl

set corner [lindex $corners 0]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
foreach lane {0 1 2 3} {
  set control_gate "g_lane\\\[$lane\\\].u_reader.u_control_gate.u_icg/ENA"
  foreach {what through to} [list \
      flag {} spare_reader${lane}_flop/D \
      control spare_reader${lane}_xor2/Y $control_gate \
      activity spare_reader${lane}_buffer/Y u_core_gate.u_icg/ENA] {
    set options [list -path_delay $delay -to [get_pins $to] -group_path_count 1]
    if {$through ne ""} { lappend options -through [get_pins $through] }
    set paths [find_timing_paths {*}$options]
    if {[llength $paths] == 0} { error "g7_paths: no path for lane $lane $what" }
    set path [lindex $paths 0]
    puts [format "g7_paths: %s lane %d %-8s %s slack %6.1f ps from %s" $corner $lane $what $delay \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}
