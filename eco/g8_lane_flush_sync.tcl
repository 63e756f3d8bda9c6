# G8: each lane reader takes the flush through a two-flop synchronizer
# (u_flush_sync) on the free core clock. The flush net, formed from the
# FIFO's core-side reset synchronizer, keeps the FIFO's own read-side reset
# terms and feeds the first flop. Every other pin it reached moves to the
# second flop's output, through an inverter or a buffer as the pin took it:
#   u_flush_sync.stage1 <= lane_flush
#   u_flush_sync.stage2 <= u_flush_sync.stage1     (flush_sync)
# The scan flop has only QN, so an inverter between the stages keeps each
# flop holding the value of its register in the RTL.
# The raw flush keeps only the beat register's valid flag from being set:
#   beat_valid.D = D & !(lane_flush & fifo_read)

# QUERIES
set flop_names {}
proc flop_of {prefix} {
  if {![llength $::flop_names]} {
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] isSequential]} { lappend ::flop_names [$inst getName] }
    }
  }
  set found {}
  foreach name $::flop_names {
    if {[string first $prefix $name] == 0} { lappend found $name }
  }
  if {[llength $found] != 1} { error "G8: [llength $found] flops named $prefix*" }
  lindex $found 0
}

proc place_of {inst_name} {
  lassign [[eco_inst $inst_name] getLocation] x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# The scan link that leaves a flop: the first pin on its QN net that leads,
# through buffers that repair put on the chain, to the next flop's SI.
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
  return {}
}

# The chain flop nearest a place among those on a leaf of the free core
# clock. The synchronizer must see the flush while the reader's gates and the
# activity gate are shut, so it takes that flop's leaf and follows it on its
# chain.
proc free_neighbour {x_um y_um} {
  set best {}
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf_*_core_free* [$clock getName]]} continue
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [string match *_tie [$enable getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x / double($::dbu) - $x_um) + abs($y / double($::dbu) - $y_um)}]
    if {[llength $best] && $distance >= [lindex $best 0]} continue
    if {![llength [scan_link [$inst getName]]]} continue
    set best [list $distance [$inst getName]]
  }
  if {![llength $best]} { error "G8: no chain flop on the free core clock" }
  lindex $best 1
}

# Every pin that the flush reaches through buffers and inverters, with the
# polarity at which it takes it.
proc flush_pins {net} {
  set pins {}
  set todo [list [list $net 0]]
  set seen {}
  while {[llength $todo]} {
    lassign [lindex $todo 0] net inverted
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend todo [list [[$inst getFirstOutput] getNet] [expr {$inverted ^ [string match INV* $master]}]]
      } else {
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $inverted]
      }
    }
  }
  return $pins
}

# The registers and clock gates that a cell's output reaches through logic;
# a register or clock gate is its own.
proc endpoints {inst_name} {
  set master [[eco_inst $inst_name] getMaster]
  if {[$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
    return [list $inst_name]
  }
  set found {}
  set todo [list [[eco_inst $inst_name] getFirstOutput]]
  set seen {}
  while {[llength $todo]} {
    set iterm [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
        lappend found [$inst getName]
      } else {
        lappend todo [$inst getFirstOutput]
      }
    }
  }
  lsort -unique $found
}

# CHANGE
foreach lane {0 1 2 3} {
  set reader "g_lane\\\[$lane\\\].u_reader"
  set fifo "g_lane\\\[$lane\\\].u_rx.u_fifo."

  # The flush: the one load of the synchronizer's inverted output
  set stage [flop_of "${fifo}u_write_reset_core.stage2"]
  set loads [lmap iterm [[[eco_pin $stage QN] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $loads] != 1} { error "G8: lane $lane's reset synchronizer drives [llength $loads] cells" }
  set flush_gate [[lindex $loads 0] getName]
  set flush [eco_pin_net $flush_gate Y]
  lassign [place_of $flush_gate] gate_x gate_y

  # Pins that reach only the FIFO's registers are its read-side reset and stay
  set moved {}
  set kept 0
  foreach pin [flush_pins [eco_net $flush]] {
    lassign $pin inst_name pin_name inverted
    set ends [endpoints $inst_name]
    if {![llength $ends]} { error "G8: the flush pin $inst_name/$pin_name reaches no register" }
    set fifo_only 1
    foreach end $ends {
      if {[string first [string map {\\ {}} $fifo] [string map {\\ {}} $end]] != 0} { set fifo_only 0 }
    }
    if {$fifo_only} {
      incr kept
      continue
    }
    # A moved pin serves the reader: its logic ends in the reader, at the
    # activity gate, or at the FIFO's read pointer through fifo_read, which
    # the reader computes.
    foreach end $ends {
      set plain [string map {\\ {}} $end]
      set fifo_plain [string map {\\ {}} $fifo]
      if {[string first [string map {\\ {}} $reader] $plain] == 0 || $plain eq "u_core_gate.u_icg"
          || $plain eq "${::spare_prefix}reader${lane}_flop"
          || [string first "${fifo_plain}read_bin" $plain] == 0 || [string first "${fifo_plain}read_gray" $plain] == 0} continue
      error "G8: the flush pin $inst_name/$pin_name also reaches $plain"
    }
    lappend moved $pin
  }

  # Two new flops beside the gate, on the leaf and chain of the nearest free
  # flop, and a buffer and an inverter for the moved pins
  set neighbour [free_neighbour $gate_x $gate_y]
  lassign [scan_link $neighbour] link_inst link_pin next_flop
  set meta [eco_new_cell "$reader.u_flush_sync.stage1" SDFHx1_ASAP7_75t_R $gate_x $gate_y]
  set sync [eco_new_cell "$reader.u_flush_sync.stage2" SDFHx1_ASAP7_75t_R $gate_x $gate_y]
  set stage_inverter [eco_new_cell "eco_g8_lane${lane}_stage_inverter" INVx1_ASAP7_75t_R $gate_x $gate_y]
  set inverter [eco_new_cell "eco_g8_lane${lane}_flush_inverter" INVx2_ASAP7_75t_R $gate_x $gate_y]
  set buffer [eco_new_cell "eco_g8_lane${lane}_flush_buffer" BUFx4f_ASAP7_75t_R $gate_x $gate_y]
  lassign [place_of $meta] meta_x meta_y
  lassign [place_of $sync] sync_x sync_y
  set apart [expr {abs($meta_x - $sync_x) + abs($meta_y - $sync_y)}]
  if {$apart > 5.0} { error "G8: lane $lane's synchronizer stages lie $apart um apart" }

  eco_connect $meta D $flush
  eco_connect $meta QN [eco_new_net eco_g8_lane${lane}_flush_meta_n]
  eco_connect $stage_inverter A eco_g8_lane${lane}_flush_meta_n
  eco_connect $stage_inverter Y [eco_new_net eco_g8_lane${lane}_flush_meta]
  eco_connect $sync D eco_g8_lane${lane}_flush_meta
  eco_connect $sync QN [eco_new_net eco_g8_lane${lane}_flush_sync_n]
  foreach flop [list $meta $sync] {
    eco_connect $flop CLK [eco_pin_net $neighbour CLK]
    eco_connect $flop SE [eco_pin_net $neighbour SE]
  }
  eco_connect $inverter A eco_g8_lane${lane}_flush_sync_n
  eco_connect $inverter Y [eco_new_net eco_g8_lane${lane}_flush_sync]
  eco_connect $buffer A eco_g8_lane${lane}_flush_sync_n
  eco_connect $buffer Y [eco_new_net eco_g8_lane${lane}_flush_sync_low]
  foreach pin $moved {
    lassign $pin inst_name pin_name inverted
    eco_connect $inst_name $pin_name [expr {$inverted ? "eco_g8_lane${lane}_flush_sync_low" : "eco_g8_lane${lane}_flush_sync"}]
  }

  # Scan order: neighbour, stage1, stage2, the neighbour's old next
  eco_connect $meta SI [eco_pin_net $neighbour QN]
  eco_connect $sync SI eco_g8_lane${lane}_flush_meta_n
  eco_connect $link_inst $link_pin eco_g8_lane${lane}_flush_sync_n

  # Valid flag: D & !(raw flush & fifo_read). The beat gate's enable is
  # fifo_read. The reader's own spare cluster serves where it lies within
  # 15 um of the flop; elsewhere two new cells go beside the flop, because
  # fifo_read is the reader's tightest input and a long detour would cost it.
  set beat_valid [flop_of "$reader.beat_valid"]
  set fifo_read [eco_pin_net "$reader.u_beat_gate.u_icg" ENA]
  set valid_next [eco_pin_net $beat_valid D]
  lassign [place_of $beat_valid] valid_x valid_y
  lassign [place_of ${::spare_prefix}reader${lane}_aoi21] spare_x spare_y
  set detour [expr {abs($valid_x - $spare_x) + abs($valid_y - $spare_y)}]
  if {$detour <= 15.0} {
    set valid_inverter [eco_spare reader$lane inv_0]
    set valid_gate [eco_spare reader$lane aoi21]
    set source "spare cells of cluster reader$lane, [format %.1f $detour] um away"
  } else {
    set valid_inverter [eco_new_cell "eco_g8_lane${lane}_valid_inverter" INVx1_ASAP7_75t_R $valid_x $valid_y]
    set valid_gate [eco_new_cell "eco_g8_lane${lane}_valid_gate" AOI21x1_ASAP7_75t_R $valid_x $valid_y]
    set source "new cells, the cluster reader$lane lying [format %.1f $detour] um away"
  }
  eco_connect $valid_inverter A $valid_next
  eco_connect $valid_inverter Y [eco_new_net eco_g8_lane${lane}_valid_next_n]
  eco_connect $valid_gate A1 $flush
  eco_connect $valid_gate A2 $fifo_read
  eco_connect $valid_gate B eco_g8_lane${lane}_valid_next_n
  eco_connect $valid_gate Y [eco_new_net eco_g8_lane${lane}_valid_next]
  eco_connect $beat_valid D eco_g8_lane${lane}_valid_next

  # Resets carried by the flush. Release 1.4's synthesis let the raw flush,
  # which is high whenever the core is in reset, also reset some reader
  # registers, and let the FIFO's read pointer take its reset through gates
  # that it shares with fifo_read. The synchronized flush does neither, so
  # those registers take their reset explicitly again: the reader's on the
  # core reset, the read pointer's on the raw flush. The equivalence check of
  # the first layout without these gates listed frame_seen,
  # frames_lost_valid, input_state[1] and orphan_event in every lane,
  # frame_last and frames_lost in lane 3, and bits of read_bin and read_gray
  # in every lane; all of them are gated in every lane.
  set reset_asserted [eco_pin_net $flush_gate B]
  set reset_inverter [eco_new_cell "eco_g8_lane${lane}_reset_inverter" INVx2_ASAP7_75t_R $gate_x $gate_y]
  eco_connect $reset_inverter A $reset_asserted
  eco_connect $reset_inverter Y [eco_new_net eco_g8_lane${lane}_core_reset_n]
  set read_inverter [eco_new_cell "eco_g8_lane${lane}_read_reset_inverter" INVx2_ASAP7_75t_R $gate_x $gate_y]
  eco_connect $read_inverter A $flush
  eco_connect $read_inverter Y [eco_new_net eco_g8_lane${lane}_read_reset_n]
  set gated 0
  foreach {prefix reset} [list \
      $reader.frame_seen core_reset_n $reader.frames_lost_valid core_reset_n \
      "$reader.input_state\\\[1\\\]" core_reset_n $reader.orphan_event core_reset_n \
      "$reader.frame_last\\\[0\\\]" core_reset_n "$reader.frame_last\\\[1\\\]" core_reset_n \
      "$reader.frame_last\\\[2\\\]" core_reset_n "$reader.frames_lost\\\[0\\\]" core_reset_n \
      "$reader.frames_lost\\\[1\\\]" core_reset_n "$reader.frames_lost\\\[2\\\]" core_reset_n \
      "${fifo}read_bin\\\[0\\\]" read_reset_n "${fifo}read_bin\\\[1\\\]" read_reset_n \
      "${fifo}read_bin\\\[2\\\]" read_reset_n "${fifo}read_bin\\\[3\\\]" read_reset_n \
      "${fifo}read_bin\\\[4\\\]" read_reset_n "${fifo}read_gray\\\[0\\\]" read_reset_n \
      "${fifo}read_gray\\\[1\\\]" read_reset_n "${fifo}read_gray\\\[2\\\]" read_reset_n \
      "${fifo}read_gray\\\[3\\\]" read_reset_n "${fifo}read_gray\\\[4\\\]" read_reset_n] {
    set flop [flop_of "${prefix}\$"]
    lassign [place_of $flop] flop_x flop_y
    set gate_name "eco_g8_lane${lane}_reset_gate_$gated"
    eco_new_cell $gate_name AND2x2_ASAP7_75t_R $flop_x $flop_y
    eco_connect $gate_name A [eco_pin_net $flop D]
    eco_connect $gate_name B eco_g8_lane${lane}_$reset
    eco_connect $gate_name Y [eco_new_net "eco_g8_lane${lane}_reset_next_$gated"]
    eco_connect $flop D "eco_g8_lane${lane}_reset_next_$gated"
    incr gated
  }

  puts [format "G8: lane %d, flush from %s, %d pins kept for the FIFO, %d moved, stages %.1f um apart, after %s before %s, valid gate from %s, %d resets gated" \
    $lane $flush_gate $kept [llength $moved] $apart $neighbour $next_flop $source $gated]
}
