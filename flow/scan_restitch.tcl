# Once the trees are built, each chain is stitched again over the same flops
# in order of falling clock arrival, so that every link captures no later than
# it launches and shift needs no hold padding between flops. Flops of one leaf
# net stay together, and arrivals within a few picoseconds count as equal so
# that the chain can follow location there.
set block [ord::get_db_block]
set restitch_step 4.0                      ;# ps, arrivals taken as equal

source flow/scan_domains.tcl

# ARRIVALS
set arrival [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} { dict set arrival [[$iterm getInst] getName] [get_property $pin arrival_max_rise] }
}

# CHAINS AS STITCHED
# A link may pass buffers or inverter pairs that repair put on the flop's
# output net.
proc next_link {net buffers_name} {
  upvar $buffers_name buffers
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {!$inverted && $pin eq "SI" && [string match SDFH* $master]} { return $iterm }
      if {!$inverted && $pin eq "A" && [string match scan_out_gate_* [$inst getName]]} { return $iterm }
      if {[regexp {^(BUF|INV)} $master -> kind]} {
        if {![$inst isDoNotTouch]} { lappend buffers $inst }
        lappend queue [[$inst getFirstOutput] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
      }
    }
  }
  error "scan restitch: a chain breaks at net [$net getName]"
}

proc stitched_chain {index buffers_name} {
  upvar $buffers_name buffers
  set gate [$::block findInst scan_out_gate_$index]
  set head [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set iterm [next_link $head buffers]
  while {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    set iterm [next_link [[[$iterm getInst] getFirstOutput] getNet] buffers]
  }
  set head [$iterm getNet]
  set flops {}
  while {[$iterm getInst] ne $gate} {
    lappend flops [$iterm getInst]
    set iterm [next_link [[[$iterm getInst] findITerm QN] getNet] buffers]
  }
  list $head $flops
}

# ORDER
proc nearest_path {items start} {
  set order {}
  lassign $start x y
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      lassign [lindex $item 1] item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    lassign [lindex $item 1] x y
  }
  return $order
}

proc arrival_order {flops start} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set steps [dict create]
  dict for {leaf members} $leaves {
    set times [lmap flop $members { dict get $::arrival [$flop getName] }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set xs [lmap flop $members { lindex [$flop getLocation] 0 }]
    set ys [lmap flop $members { lindex [$flop getLocation] 1 }]
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    dict lappend steps [expr {int(floor($mean / $::restitch_step))}] [list $members $centre]
  }
  set order {}
  set position $start
  foreach step [lsort -integer -decreasing [dict keys $steps]] {
    foreach members [nearest_path [dict get $steps $step] $position] {
      set placed [lmap flop $members { list $flop [$flop getLocation] }]
      set members [nearest_path $placed $position]
      lappend order {*}$members
      set position [[lindex $members end] getLocation]
    }
  }
  return $order
}

# CONNECTIONS
set restitch_removed 0
proc remove_unloaded {buffers} {
  set found 1
  while {$found} {
    set found 0
    set kept {}
    foreach buffer $buffers {
      set net [[$buffer getFirstOutput] getNet]
      if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr ::restitch_removed
        set found 1
      } else {
        lappend kept $buffer
      }
    }
    set buffers $kept
  }
}

set chain_count [llength [lsearch -all -inline [lmap port [$block getBTerms] { $port getName }] {scan_in*}]]
for {set index 0} {$index < $chain_count} {incr index} {
  set buffers {}
  lassign [stitched_chain $index buffers] head flops
  set first [lindex $flops 0]
  set order [keep_ends_clear [arrival_order $flops [$first getLocation]]]
  set previous $head
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_restitch_[$flop getId]"]
      $output connect $previous
    }
  }
  set gate_input [[$block findInst scan_out_gate_$index] findITerm A]
  $gate_input disconnect
  $gate_input connect $previous
  remove_unloaded [lsort -unique $buffers]

  set times [lmap flop $order { dict get $arrival [$flop getName] }]
  set rises 0
  foreach launch [lrange $times 0 end-1] capture [lrange $times 1 end] {
    if {$capture > $launch + $restitch_step} { incr rises }
  }
  puts [format "scan restitch: chain %d, %d flops, arrivals %.1f to %.1f ps, %d links capture more than %.0f ps late" \
    $index [llength $order] [lindex $times 0] [lindex $times end] $rises $restitch_step]
}
puts "scan restitch: $restitch_removed buffers and inverters left without loads removed"
