# The lane fences hold the lane receivers' named registers. Synthesis leaves
# their logic unnamed, and repair adds buffers, so the FIFO read mux and its
# cells would be placed beyond the fence edge with 1152 storage outputs
# crossing it. A cell joins a lane's fence when every input is driven from
# inside that fence, so the whole read mux joins over a few passes, and a
# port buffer joins when all its loads are inside. Clock tree cells stay where
# the tree put them.
proc join_lane_fences {} {
  set block [ord::get_db_block]

  # Membership is worked out afresh each time from the registers and the
  # clock cells, because repair restructures nets after a cell has joined. A
  # scan enable buffer left in a fence drove flops 100 um away and broke the
  # slew limit.
  set released 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || ![string match lane*_receiver [$group getName]]} continue
    if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch]} continue
    set kept 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [$net isDoNotTouch])} { set kept 1 }
    }
    if {$kept} continue
    $group removeInst $inst
    incr released
  }

  set joined 0
  for {set pass 0} {$pass < 12} {incr pass} {
    set found 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
      set sides {}
      set loads {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] eq "CLOCK"} {
          lappend sides clock
          break
        }
        if {[$iterm isInputSignal]} {
          set driver [$net getFirstOutput]
          if {$driver ne "NULL"} {
            set group [[$driver getInst] getGroup]
            lappend sides [expr {$group eq "NULL" ? "outside" : [$group getName]}]
          } elseif {![llength [$net getBTerms]]} {
            lappend sides outside
          }
        } elseif {[$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            if {[$load getInst] eq $inst} continue
            set group [[$load getInst] getGroup]
            lappend loads [expr {$group eq "NULL" ? "outside" : [$group getName]}]
          }
        }
      }
      # A cell fed by ports alone, such as a port buffer, goes where its loads are.
      if {![llength $sides]} {
        set sides $loads
      }
      set sides [lsort -unique $sides]
      if {[llength $sides] == 1 && [string match lane*_receiver $sides]} {
        [$block findGroup $sides] addInst $inst
        incr found
      }
    }
    incr joined $found
    if {$found == 0} break
  }
  puts "lane fences: $released cells released, $joined cells joined"
}
