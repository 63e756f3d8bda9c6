# LANE INPUT BALANCE
# Shift-mode hold repair pads most lane inputs with a buffer ahead of the
# capture flop, but leaves a few whose hold is already met, and the lane's
# data spread then comes out at about 70 ps against 60. Each input that
# arrives well ahead of its lane's median gets a buffer of the kind that
# repair used, in front of its capture flop, so the lane's inputs arrive
# together again. Setup on these paths has more than a nanosecond to spare.
set lane_balance_window 15.0               ;# ps below the lane's median arrival
set lane_balance_cell BUFx2_ASAP7_75t_R

proc capture_pin {port} {
  set net [get_nets -of_objects [get_ports $port]]
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} { error "lane balance: $port fans out before its capture flop" }
    set cell [get_cells -of_objects $loads]
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} { return $loads }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  error "lane balance: no capture flop behind $port"
}

set lane_balance_added 0
foreach lane {0 1 2 3} {
  set pins {}
  set arrivals {}
  foreach port [get_ports [list lane${lane}_valid lane${lane}_data* lane${lane}_ctrl*]] {
    set pin [capture_pin [get_full_name $port]]
    lappend pins $pin
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set sorted [lsort -real $arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  foreach pin $pins arrival $arrivals {
    if {$arrival >= $median - $lane_balance_window} continue
    insert_buffer -buffer_cell $lane_balance_cell -load_pins $pin
    incr lane_balance_added
  }
  puts [format "lane %d inputs: median arrival %.1f ps, earliest %.1f ps" $lane $median [lindex $sorted 0]]
}
puts "lane balance: $lane_balance_added buffers"
