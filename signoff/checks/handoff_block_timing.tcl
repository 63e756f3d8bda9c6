source signoff/checks/timing_setup.tcl
source signoff/checks/handoff_port_groups.tcl
set corner $corners
set figures [dict create]

# CLOCKS
# Earliest and latest arrival at the registers of each clock, from the clock
# port, with the outside driver of the port counted in.
foreach clock $port_clocks {
  set sinks [all_registers -clock $clock -clock_pins]
  if {![llength $sinks]} {
    error "handoff_block_timing: $clock reaches no register"
  }
  set late {}
  set early {}
  foreach pin $sinks {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  dict set figures ${clock}_earliest [tcl::mathfunc::min {*}$early]
  dict set figures ${clock}_latest [tcl::mathfunc::max {*}$late]
  dict set figures ${clock}_mean [mean_clock_arrival $clock]
}

# WHOLE BLOCK
dict set figures worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
dict set figures worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# PORTS
dict for {group names} $port_groups {
  foreach {check delay} {setup max hold min} {
    lassign [group_slack $names $delay] slack credit
    dict set figures ${group}_$check $slack
    dict set figures ${group}_${check}_credit $credit
  }
}
# BUDGETS AT THE PINS
# The committed SDC counts the decoder and register port budgets from the
# clock arrival at a register near the mean. A parent that reads the timing
# model sees only the clock pin, so the same budgets are moved there by that
# register's arrival at this corner: the late one where the budget is a
# latest arrival at an input, the early one where it is a required time at
# an output, and the reverse for the least delays. Lane budgets already
# count from the pins.
set out [open $::env(PIN_SDC) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $out "create_clock -name $name -period [get_property $clock period] \[get_ports $name\]"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  puts $out "set_clock_uncertainty -setup [format %.1f [expr {0.03 * $period}]] \[get_clocks $name\]"
  puts $out "set_clock_uncertainty -hold 10 \[get_clocks $name\]"
}
puts $out "set_propagated_clock \[all_clocks\]"
puts $out "set_case_analysis 0 \[get_ports {scan_mode scan_clk scan_en scan_in*}\]"
puts $out "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs\]"
puts $out "set_load 10 \[all_outputs\]"
foreach lane {0 1 2 3} {
  set ports [dict get $port_groups lane${lane}_inputs]
  puts $out "set_input_delay -clock lane${lane}_clk -min 300 \[get_ports {$ports}\]"
  puts $out "set_input_delay -clock lane${lane}_clk -max 1280 \[get_ports {$ports}\]"
}
foreach {clock inputs outputs input_max output_max} [list \
    core_clk dec_ready dec_outputs 590 470 \
    mgmt_clk mgmt_inputs mgmt_outputs 4500 4500] {
  set reference [lindex [at_mean_arrival $clock] end]
  set early [get_property $reference arrival_min_rise]
  set late [get_property $reference arrival_max_rise]
  dict set figures ${clock}_reference_early $early
  dict set figures ${clock}_reference_late $late
  set input_ports [dict get $port_groups $inputs]
  set output_ports [dict get $port_groups $outputs]
  puts $out "set_input_delay -clock $clock -min [format %.1f $early] \[get_ports {$input_ports}\]"
  puts $out "set_input_delay -clock $clock -max [format %.1f [expr {$input_max + $late}]] \[get_ports {$input_ports}\]"
  puts $out "set_output_delay -clock $clock -min [format %.1f [expr {-$late}]] \[get_ports {$output_ports}\]"
  puts $out "set_output_delay -clock $clock -max [format %.1f [expr {$output_max - $early}]] \[get_ports {$output_ports}\]"
}
close $out
write_figures $::env(FIGURES) $corner $figures
puts "handoff_block_timing: $corner done"
