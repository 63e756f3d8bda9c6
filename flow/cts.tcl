source flow/settings.tcl
source flow/corners.tcl
read_db build/place/$design.odb
set_mode func
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# PORT BUFFERS
# Every port that switches in some mode gets a buffer of its own. The scan
# ports, which the functional mode holds constant, are left out by the command
# and get theirs one by one, kept from later repair.
buffer_ports -inputs -outputs
foreach port [get_ports {scan_mode scan_en scan_clk scan_in* scan_out*}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} continue
  set name [regsub -all {[][]} [get_full_name $port] _]
  set_dont_touch [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $port] \
    -buffer_name ${name}_port -net_name ${name}_port]
}

# CLOCK ROOTS
# Each domain's clock mux stands at its clock pin behind the pin's own buffer,
# and the wires from the pin to the mux are kept as they are, so every tree
# starts at the edge. A lane's mux and pin buffer join the lane's fence.
set roots {core_clk mgmt_clk lane0_clk lane1_clk lane2_clk lane3_clk}
foreach port $roots {
  set pin [[$block findBTerm $port] getBBox]
  set mux [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [[$mux getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [[$mux getMaster] getHeight]))}]
  $mux setLocation $x $y
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets $port] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${port}_input -net_name ${port}_buffered]
  if {[regexp {^lane(\d)_clk$} $port -> lane]} {
    [$block findGroup lane${lane}_receiver] addInst $mux
    [$block findGroup lane${lane}_receiver] addInst [$block findInst [get_full_name $buffer]]
  }
  dict set clock_mux $port $mux
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer]]
}

# CORE ACTIVITY GATE
# The gate stands beside the core clock mux, where it takes the place of the
# trunk's root buffer, so it gets the strongest clock gate of the library.
set core_gate [$block findInst u_core_gate.u_icg]
$core_gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set core_mux [dict get $clock_mux core_clk]
lassign [$core_mux getLocation] x y
$core_gate setLocation [expr {$x + [[$core_mux getMaster] getWidth]}] $y

# FREE BRANCH
# The flops ahead of the activity gate hang from a buffer of their own beside
# it, and the mux net keeps just the two loads, so the tree builder puts no
# buffer in front of the gate. The free branch is balanced to the gated one
# after the tree is built.
set core_net [[$core_mux getFirstOutput] getNet]
set free_loads {}
foreach pin [get_pins -of_objects [get_nets [$core_net getName]] -filter "direction == input"] {
  if {[get_full_name $pin] ne "u_core_gate.u_icg/CLK"} {
    lappend free_loads $pin
  }
}
set free_root [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $free_loads \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 0.27}]] \
  -buffer_name core_free_root -net_name core_free]
set_dont_touch $free_root
set_dont_touch [get_nets [$core_net getName]]

# LANE FENCES
source flow/lane_fences.tcl
join_lane_fences

# CLOCK GATES
# The RTL's clock gates are the library's weakest, and every gated branch
# then needs more levels below its gate than the free branches have. A
# stronger gate of the same function shortens those branches, and so the
# whole tree that is balanced to them. A gate in front of an SRAM drives its
# 25 fF clock pin alone, and gets the strongest gate.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sram_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  set loads [[[$inst findITerm GCLK] getNet] getITerms]
  if {[lsearch -exact [lmap iterm $loads { [[$iterm getInst] getMaster] isBlock }] 1] >= 0} {
    $inst swapMaster $sram_gate
  } else {
    $inst swapMaster $strong_gate
  }
}
detailed_placement

# LANE CAPTURE BRANCHES
# The 73 capture flops of a lane hang from two buffers right behind the mux,
# one for each half of the band, with no gate and no tree between. The rest
# of the lane (FIFO storage behind its entry gates, pointers, synchronizers)
# gets its tree below a third buffer. The mux net and the capture branches
# are kept out of the tree build, so the storage tree is not balanced against
# the capture flops and they keep the short insertion.
proc cell_y {pin} {
  lindex [[$::block findInst [get_full_name [get_property $pin instance]]] getLocation] 1
}
foreach lane {0 1 2 3} {
  set mux [dict get $clock_mux lane${lane}_clk]
  lassign [$mux getLocation] mux_x mux_y
  set lane_net [[$mux getFirstOutput] getNet]
  set group [$block findGroup lane${lane}_receiver]

  set capture [lsort -integer -index 1 [lmap pin [get_pins [format {g_lane\[%d\].u_rx.capture_*/CLK} $lane]] {
    list $pin [cell_y $pin]
  }]]
  set half [expr {[llength $capture] / 2}]
  foreach part [list [lrange $capture 0 $half-1] [lrange $capture $half end]] side {south north} {
    set rows [lmap entry $part { lindex $entry 1 }]
    set middle [expr {[tcl::mathop::+ {*}$rows] / [llength $rows] / double($dbu)}]
    set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [lmap entry $part { lindex $entry 0 }] \
      -location [list [expr {$mux_x / double($dbu) + 3.0}] $middle] \
      -buffer_name lane${lane}_capture_${side} -net_name lane${lane}_capture_${side}]
    $group addInst [$block findInst [get_full_name $buffer]]
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  }

  set storage_loads {}
  foreach pin [get_pins -of_objects [get_nets [$lane_net getName]] -filter "direction == input"] {
    if {![string match lane${lane}_capture_* [get_full_name [get_property $pin instance]]]} {
      lappend storage_loads $pin
    }
  }
  set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $storage_loads \
    -location [list [expr {$mux_x / double($dbu) + 3.0}] [expr {$mux_y / double($dbu)}]] \
    -buffer_name lane${lane}_storage -net_name lane${lane}_storage]
  $group addInst [$block findInst [get_full_name $buffer]]
  dict set storage_root $lane [$block findInst [get_full_name $buffer]]
  set_dont_touch $buffer
  set_dont_touch [get_nets [$lane_net getName]]
}
detailed_placement

# CLOCK TREE
# Clock wires are estimated on M5, where the trunks are routed. The trees are
# built of LVT buffers, which leak about a sixth as much as SLVT ones at the
# slow corner. SRAM clock pins stay on their enable gates, and the tree
# balances them with the registers. Hanging the SRAMs higher up the tree for
# an early read loaded the upper nets with their 25 fF pins and pushed the
# registers below those nets past the 350 ps insertion budget. Leaf clusters
# are filled up to 64 sinks, the most the tree builder takes. Left to its own
# size on the placement of release 1.7, it made about half as many sinks per
# leaf, 1,082 core tree buffers against 640 on release 1.6 and one level more,
# and the latest core register came to 361.7 ps with its whole path SLVT.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew $tree_max_skew -sink_clustering_size 64
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CORE TRUNK
# The core tree's gated branches run eight to ten levels deep, and built of
# LVT alone its latest register came to 363 ps against the 350 ps budget.
# The buffers and clock gates on the way to the latest register therefore
# turn SLVT, the one nearest the root first, since it also moves the rest of
# its branch, until no register is later than the target. Buffers alone ran
# out 31 ps over the target on one placement of release 1.5's RTL, whose
# extracted tree then came to 351.8 ps. The gates are swapped by master, as
# repair keeps ICG cells out of its own choice. The estimate here reads 5 to 8 ps
# later than the extracted tree, and the target stays well under the budget
# so that the latest registers also come closer to the mean.
set core_target 338.0                      ;# ps, latest core register
set core_sinks [all_registers -clock core_clk -clock_pins]
proc latest_pin {pins} {
  set latest [lindex $pins 0]
  set time [get_property $latest arrival_max_rise]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $time} {
      set latest $pin
      set time $arrival
    }
  }
  return [list $latest $time]
}
set trunk_swaps 0
while {1} {
  lassign [latest_pin $core_sinks] pin time
  if {$time <= $core_target} break
  set net [[sta::sta_to_db_pin $pin] getNet]
  set first NULL
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {[string match *_L $master]} { set first $driver }
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![string match BUF* $master]} break
    if {[string match *_L $master] && ![$driver isDoNotTouch]} {
      set first $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$first eq "NULL"} break
  set master [regsub {_L$} [[$first getMaster] getName] _SL]
  if {[string match ICG* $master]} {
    $first swapMaster [[ord::get_db] findMaster $master]
  } else {
    replace_cell [$first getName] $master
  }
  incr trunk_swaps
}
puts [format "core trunk: %d buffers to SLVT, latest register at %.1f ps" $trunk_swaps $time]

# LANE STORAGE TREES
# Sign-off holds a lane's capture flops, its port registers, within 128 ps
# of the mean arrival of all the lane's registers, most of which are FIFO
# storage behind the entry gates. The storage trees vary by 15 to 25 ps from
# one placement to the next, and in run 22 lane 0's mean came 131 ps after
# its capture flops. The tree's buffers above the entry gates, and then the
# gates, therefore turn SLVT a level at a time from the top, until the mean
# is within the target of the capture flops. This estimate reads about 16 ps
# more than sign-off's extracted one. The branches below the gates stay LVT:
# taken SLVT as well, they added 66 uW of leakage to the idle window.
# The gates are swapped by master, as the clock gates above, since repair
# keeps ICG cells out of its own choice.
set lane_spread_target 135.0               ;# ps, mean register arrival after the earliest capture flop
proc mean_arrival {pins} {
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
foreach lane {0 1 2 3} {
  set lane_pins [all_registers -clock lane${lane}_clk -clock_pins]
  set capture_pins [get_pins [format {g_lane\[%d\].u_rx.capture_*/CLK} $lane]]
  set level [list [[[dict get $storage_root $lane] getFirstOutput] getNet]]
  set swaps 0
  while {[llength $level]} {
    set capture [tcl::mathfunc::min {*}[lmap pin $capture_pins { get_property $pin arrival_max_rise }]]
    set spread [expr {[mean_arrival $lane_pins] - $capture}]
    if {$spread <= $lane_spread_target} break
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|ICG)\w+_L$} $master]} continue
        $inst swapMaster [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
        incr swaps
        if {[string match BUF* $master]} { lappend next [[$inst getFirstOutput] getNet] }
      }
    }
    set level $next
  }
  puts [format "lane %d storage tree: %d cells to SLVT, mean register arrival %.1f ps after the capture flops" $lane $swaps $spread]
}

# FREE BRANCH BALANCE
# Small buffers right behind the free branch's root bring its mean arrival to
# that of the gated registers. They run in the idle window, so they are the
# weakest that hold the slew.
proc tree_registers {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $pins
}
set free_net [[[$block findInst [get_full_name $free_root]] getFirstOutput] getNet]
set free_pins [tree_registers $free_net]
set gated_pins [lmap pin [all_registers -clock core_clk -clock_pins] {
  expr {[lsearch -exact $free_pins $pin] >= 0 || [string match fakeram* [get_property [get_property $pin instance] ref_name]] ? [continue] : $pin}
}]
set gated_mean [mean_arrival $gated_pins]
set free_delays {}
while {[llength $free_delays] < 40 && [mean_arrival $free_pins] < $gated_mean - 5.0} {
  set loads [get_pins -of_objects [get_nets [$free_net getName]] -filter "direction == input"]
  set delay [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 0.54}]] \
    -buffer_name core_free_delay -net_name core_free_delayed]
  estimate_parasitics -placement
  foreach cell {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    if {[mean_arrival $free_pins] <= $gated_mean + 5.0} break
    replace_cell [get_full_name $delay] $cell
    estimate_parasitics -placement
  }
  if {[mean_arrival $free_pins] > $gated_mean + 5.0} {
    remove_buffers [get_full_name $delay]
    estimate_parasitics -placement
    break
  }
  lappend free_delays $delay
}
foreach buffer $free_delays {
  set_dont_touch $buffer
}
puts [format "free branch: %d registers, %d buffers, mean %.1f ps against the gated registers' %.1f ps" \
  [llength $free_pins] [llength $free_delays] [mean_arrival $free_pins] $gated_mean]

# MANAGEMENT TREE
# In shift mode every domain runs on the scan clock, and the management
# registers, whose tree is short, would launch into the core's registers far
# ahead of the core's capture edge. Buffers at the management root bring its
# mean arrival to within 20 ps of the core's. The register port's own budgets
# are 4.5 ns, and its crossings are bounded without clock latency.
set core_pins [lmap pin [all_registers -clock core_clk -clock_pins] {
  expr {[string match fakeram* [get_property [get_property $pin instance] ref_name]] ? [continue] : $pin}
}]
set management_pins [all_registers -clock mgmt_clk -clock_pins]
set core_mean [mean_arrival $core_pins]
set management_net [[[dict get $clock_mux mgmt_clk] getFirstOutput] getNet]
lassign [[dict get $clock_mux mgmt_clk] getLocation] x y
set delays {}
while {[llength $delays] < 30 && [mean_arrival $management_pins] < $core_mean - 20.0} {
  lappend delays [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$management_net getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 0.27}]] \
    -buffer_name mgmt_clk_delay -net_name mgmt_clk_delayed]
  estimate_parasitics -placement
}
foreach buffer $delays {
  set_dont_touch $buffer
}
puts [format "management tree: %d buffers, mean %.1f ps against the core's %.1f ps" \
  [llength $delays] [mean_arrival $management_pins] $core_mean]

# TREE REPORT
proc report_insertion {label pins} {
  set times [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "insertion %-16s %5d pins  min %5.1f  mean %5.1f  max %5.1f  spread %5.1f" \
    $label [llength $times] [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}
report_insertion core_clk $core_pins
foreach clock {lane0_clk lane1_clk lane2_clk lane3_clk mgmt_clk} {
  report_insertion $clock [all_registers -clock $clock -clock_pins]
}
foreach lane {0 1 2 3} {
  report_insertion lane${lane}_capture [get_pins [format {g_lane\[%d\].u_rx.capture_*/CLK} $lane]]
}
report_clock_skew -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1

# SCAN CHAINS
source flow/scan_restitch.tcl

# MODES
# The constraints are read again with the trees built, so port delays count
# from the mean clock arrival of the registers, and scan shift joins.
source flow/modes.tcl
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one, in both
# modes. The shift scenes pad the paths from each flop to the next scan input.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
join_lane_fences
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_design_area

# SAVE
write_db build/cts/$design.odb
write_def build/cts/$design.def
write_verilog build/cts/$design.v
