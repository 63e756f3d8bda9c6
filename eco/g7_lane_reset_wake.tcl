# G7: a lane held in reset closes the activity gate. Each lane reader gets a
# flag on its control clock, and the flush reaches the reader's control gate
# and the activity gate only while the flag differs from it:
#   flush_seen   <= lane_flush & !frame_seen & !beat_valid
#   flush_change  = lane_flush ^ flush_seen
# Built from the lane reader's own spare cluster.

# QUERIES
# Names keep the netlist's escaped brackets, so flops are found by prefix.
proc flop_of {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} { lappend found [$inst getName] }
  }
  if {[llength $found] != 1} { error "G7: [llength $found] flops named $prefix*" }
  lindex $found 0
}

# The lane's flush is the output of the gate that its FIFO's core-side reset
# synchronizer drives, and the reader takes it inverted from inverters on that
# net or on buffered copies of it that repair added.
proc flush_nets {lane} {
  set stage [flop_of "g_lane\\\[$lane\\\].u_rx.u_fifo.u_write_reset_core.stage2"]
  set loads [lmap iterm [[[eco_pin $stage QN] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $loads] != 1} { error "G7: lane $lane's reset synchronizer drives [llength $loads] cells" }
  set flush [[[lindex $loads 0] getFirstOutput] getNet]
  set copies [list $flush]
  set inverted {}
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match INV* $master]} { lappend inverted [[$inst getFirstOutput] getNet] }
      if {[regexp {^(BUF|HB)} $master]} { lappend copies [[$inst getFirstOutput] getNet] }
    }
  }
  list $flush $inverted
}

# The one pin on an inverted flush net in the fan-in of a gate's enable, on a
# path on which every cell has one load but the last.
proc enable_pin {gate nets} {
  set found {}
  set todo [list [[eco_pin $gate ENA] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[lsearch -exact $nets [$iterm getNet]] >= 0} {
        lappend found [list [$inst getName] [[$iterm getMTerm] getName]]
      } elseif {[llength [[$iterm getNet] getITerms]] == 2} {
        lappend todo [$iterm getNet]
      }
    }
  }
  if {[llength $found] != 1} { error "G7: [llength $found] flush pins ahead of $gate/ENA" }
  lindex $found 0
}

# The scan link that leaves a flop: the first pin on its QN net that leads,
# through buffers and inverter pairs that repair put on the chain, to the
# next flop's SI.
proc scan_link {flop} {
  foreach first [[[eco_pin $flop QN] getNet] getITerms] {
    if {![$first isInputSignal]} continue
    set iterm $first
    for {set depth 0} {$depth < 8} {incr depth} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list [[$first getInst] getName] [[$first getMTerm] getName] [[$iterm getInst] getName]]
      }
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} break
      set loads [lmap load [[[[$iterm getInst] getFirstOutput] getNet] getITerms] {
        expr {[$load isInputSignal] ? $load : [continue]}
      }]
      if {[llength $loads] != 1} break
      set iterm [lindex $loads 0]
    }
  }
  error "G7: no scan link leaves $flop"
}

# The clock net that a flop shares must come from the reader's control gate.
proc check_control_clock {net lane} {
  set gate "g_lane\\\[$lane\\\].u_reader.u_control_gate.u_icg"
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [[eco_net $net] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst getName] eq $gate} return
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
    set net [[[$inst findITerm A] getNet] getName]
  }
  error "G7: clock net $net of lane $lane is not below $gate"
}

# CHANGE
foreach lane {0 1 2 3} {
  set cluster reader$lane
  lassign [flush_nets $lane] flush inverted
  set control_pin [enable_pin "g_lane\\\[$lane\\\].u_reader.u_control_gate.u_icg" $inverted]
  set activity_pin [enable_pin u_core_gate.u_icg $inverted]
  set frame_seen [flop_of "g_lane\\\[$lane\\\].u_reader.frame_seen"]
  set beat_valid [flop_of "g_lane\\\[$lane\\\].u_reader.beat_valid"]
  set flop [eco_spare $cluster flop]
  set nand [eco_spare $cluster nand2_0]
  set nor [eco_spare $cluster nor2_0]
  set xor [eco_spare $cluster xor2]
  set buffer [eco_spare $cluster buffer]
  set inverter [eco_spare $cluster inv_1]

  # The flush is taken near the reader, from the inverted copy that feeds the
  # control gate, through the cluster's second inverter. Taken at the reset
  # synchronizer's gate instead, the extra wire cost lane 2 a setup miss of
  # 4.4 ps on the flush's own paths into the reader.
  eco_connect $inverter A [eco_pin_net {*}$control_pin]
  eco_connect $inverter Y [eco_new_net eco_g7_lane${lane}_flush]

  # flush_seen <= lane_flush & !frame_seen & !beat_valid, built as NOR(NAND(frame_seen QN, beat_valid QN),
  # !lane_flush), on frame_seen's own clock leaf
  eco_connect $nand A [eco_pin_net $frame_seen QN]
  eco_connect $nand B [eco_pin_net $beat_valid QN]
  eco_connect $nand Y [eco_new_net eco_g7_lane${lane}_reader_busy]
  eco_connect $nor A eco_g7_lane${lane}_reader_busy
  eco_connect $nor B [eco_pin_net {*}$control_pin]
  eco_connect $nor Y [eco_new_net eco_g7_lane${lane}_flush_seen_next]
  eco_connect $flop D eco_g7_lane${lane}_flush_seen_next
  check_control_clock [eco_pin_net $frame_seen CLK] $lane
  eco_connect $flop CLK [eco_pin_net $frame_seen CLK]

  # The flag joins the scan chain right after frame_seen, on its clock leaf,
  # and drives the old link, whose hold buffers stay in front of the next flop.
  lassign [scan_link $frame_seen] link_inst link_pin next_flop
  eco_connect $flop SE [eco_pin_net $frame_seen SE]
  eco_connect $flop SI [eco_pin_net $frame_seen QN]
  eco_connect $flop QN [eco_new_net eco_g7_lane${lane}_flush_seen_n]
  eco_connect $link_inst $link_pin eco_g7_lane${lane}_flush_seen_n

  # !flush_change = lane_flush ^ !flush_seen, into both enables in place of !lane_flush
  eco_connect $xor A eco_g7_lane${lane}_flush
  eco_connect $xor B eco_g7_lane${lane}_flush_seen_n
  eco_connect $xor Y [eco_new_net eco_g7_lane${lane}_flush_change_n]
  eco_connect $buffer A eco_g7_lane${lane}_flush_change_n
  eco_connect $buffer Y [eco_new_net eco_g7_lane${lane}_wake_n]
  eco_connect {*}$control_pin eco_g7_lane${lane}_flush_change_n
  eco_connect {*}$activity_pin eco_g7_lane${lane}_wake_n
  puts "G7: lane $lane, control gate pin [join $control_pin /], activity gate pin [join $activity_pin /], flag after $frame_seen before $next_flop"
}
