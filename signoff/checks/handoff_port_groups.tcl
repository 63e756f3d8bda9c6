# PORT GROUPS
# Each group is timed as a whole: worst setup and hold slack of its paths,
# in ps, from its inputs or to its outputs, with the clock path credit that
# the worst path took for the part of its clock tree shared with the
# capture.
set port_groups [dict create]
foreach lane {0 1 2 3} {
  dict set port_groups lane${lane}_inputs [list lane${lane}_valid lane${lane}_data* lane${lane}_ctrl*]
}
dict set port_groups dec_ready dec_ready
dict set port_groups dec_outputs {dec_valid dec_data* dec_sop* dec_eop* dec_empty* dec_error* dec_lane*}
dict set port_groups mgmt_inputs {mgmt_req mgmt_we mgmt_addr* mgmt_wdata*}
dict set port_groups mgmt_outputs {mgmt_ack mgmt_rdata*}
set port_clocks {core_clk lane0_clk lane1_clk lane2_clk lane3_clk mgmt_clk}

proc group_slack {names delay} {
  set ports [get_ports $names]
  if {[get_property [lindex $ports 0] direction] eq "input"} {
    set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 10000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 10000 -endpoint_path_count 1]
  }
  if {![llength $paths]} {
    error "no $delay paths for $names"
  }
  set worst 1e30
  foreach path_end $paths {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack < $worst} {
      set worst $slack
      set credit [sta::time_sta_ui [$path_end check_crpr]]
    }
  }
  return [list $worst $credit]
}

proc write_figures {file corner figures} {
  set out [open $file w]
  dict for {name value} $figures {
    puts $out [format "%s\t%s\t%.1f" $corner $name $value]
  }
  close $out
}
