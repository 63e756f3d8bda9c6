# At the slow corner an LVT cell leaks about a sixth as much as its SLVT twin,
# and an RVT cell a sixth as much as the LVT one, on the same footprint. Each
# pass moves every SLVT and LVT logic cell with enough setup slack one
# flavour slower. Of the moved cells that then sit on paths below the margin,
# the worse half goes back, until every such path meets the margin again,
# so that more cells stay moved than if every cell of a late path went back.
# Slower data cells only add hold slack. Cells of the clock network and kept
# cells stay, so that the trees keep their balance.
#
# The margin is taken on the global routes. Extraction read up to 4 ps worse
# than they did on the window tracker's stage-1 paths, so it is wider than
# the repair margin.
set recovery_margin 20.0                   ;# ps
set recovery_slack 25.0                    ;# least slack through a cell to try it, ps
set recovery_passes 6                      ;# the third pass still moved 800 cells on one placement
set slower {SL L L R}

proc worst_pin_slack {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc drives_clock {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getSigType] eq "CLOCK"} { return 1 }
    }
  }
  return 0
}

proc usable {master} {
  if {[[ord::get_db] findMaster $master] eq "NULL"} { return 0 }
  foreach pattern $::dont_use {
    if {[string match $pattern $master]} { return 0 }
  }
  return 1
}

set moved [dict create SL-L 0 L-R 0]
for {set pass 1} {$pass <= $recovery_passes} {incr pass} {

  # CHOICE
  set plan {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} continue
    if {![regexp {^(\w+)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> base own]} continue
    set target ${base}_ASAP7_75t_[dict get $slower $own]
    if {[drives_clock $inst] || ![usable $target]} continue
    if {[worst_pin_slack [$inst getName]] >= $recovery_slack} {
      lappend plan [$inst getName] $base $own
    }
  }

  # SWAP
  foreach {name base own} $plan {
    replace_cell $name ${base}_ASAP7_75t_[dict get $slower $own]
  }

  # STEP BACK
  set kept [dict create]
  foreach {name base own} $plan {
    dict set kept $name [list $base $own]
  }
  while {1} {
    set late {}
    dict for {name entry} $kept {
      set slack [worst_pin_slack $name]
      if {$slack < $recovery_margin} {
        lappend late [list $name $slack]
      }
    }
    if {![llength $late]} break
    set late [lsort -real -index 1 $late]
    foreach item [lrange $late 0 [expr {([llength $late] - 1) / 2}]] {
      set name [lindex $item 0]
      lassign [dict get $kept $name] base own
      replace_cell $name ${base}_ASAP7_75t_$own
      dict unset kept $name
    }
  }

  dict for {name entry} $kept {
    dict incr moved [lindex $entry 1]-[dict get $slower [lindex $entry 1]]
  }
  puts [format "threshold recovery pass %d: %d cells tried, %d moved" $pass [expr {[llength $plan] / 3}] [dict size $kept]]
  if {[dict size $kept] == 0} break
}
puts [format "threshold recovery: SLVT to LVT %d, LVT to RVT %d" [dict get $moved SL-L] [dict get $moved L-R]]
