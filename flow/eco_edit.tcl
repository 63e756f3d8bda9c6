# CHANGE LIST COMMANDS
# A change list finds pins and nets by query. A metal-only change only joins
# and cuts pins; a functional change may also place new cells.
set touched [dict create]
proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "ECO: no cell $name" }
  return $inst
}
proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "ECO: no net $name" }
  return $net
}
proc eco_pin {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: no pin $pin on $inst_name" }
  return $iterm
}
proc eco_pin_net {inst_name pin} {
  set net [[eco_pin $inst_name $pin] getNet]
  if {$net eq "NULL"} { error "ECO: $inst_name/$pin is not connected" }
  $net getName
}

# A spare is unused while every input hangs on its cluster's tie net and
# nothing reads its output.
proc eco_spare {cluster cell} {
  set name ${::spare_prefix}${cluster}_$cell
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne "${::spare_prefix}${cluster}_tie"} { error "ECO: spare $name is in use" }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      error "ECO: spare $name is in use"
    }
  }
  # The layout keeps spares and their ties from repair; a used one is freed.
  $inst setDoNotTouch 0
  [eco_net ${::spare_prefix}${cluster}_tie] setDoNotTouch 0
  return $name
}
proc eco_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] 1 }
}
proc eco_disconnect {inst_name pin} {
  set iterm [eco_pin $inst_name $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
  puts "ECO: cut $inst_name/$pin"
}
proc eco_connect {inst_name pin net_name} {
  set iterm [eco_pin $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} { eco_disconnect $inst_name $pin }
  set net [eco_net $net_name]
  $iterm connect $net
  eco_touch $net
  puts "ECO: joined $inst_name/$pin to $net_name"
}
proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "ECO: net $name exists already" }
  odb::dbNet_create $::block $name
  return $name
}

# NEW CELLS
# A new cell goes into the nearest run of plain fillers of its own threshold
# that is wide enough, so that no placed cell moves and the implants still
# match the neighbours. The fillers it covers are removed and listed; a
# remainder of the run is filled again with one-site fillers.
set displaced {}
set filler_rows {}

proc eco_filler_rows {} {
  if {[dict size $::filler_rows]} return
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    dict lappend ::filler_rows $y [list $x [[$inst getMaster] getWidth] [$inst getName] $master [$inst getOrient]]
  }
  dict for {y cells} $::filler_rows {
    dict set ::filler_rows $y [lsort -integer -index 0 $cells]
  }
}

proc eco_new_cell {name master_name x_um y_um} {
  eco_filler_rows
  if {[$::block findInst $name] ne "NULL"} { error "ECO: cell $name exists already" }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "ECO: no master $master_name" }
  regexp {_ASAP7_75t_(\w+)$} $master_name -> flavour
  set filler "FILLER_ASAP7_75t_$flavour"
  set filler_half "FILLERxp5_ASAP7_75t_$flavour"
  set width [$master getWidth]
  set x [expr {round($x_um * $::dbu)}]
  set y [expr {round($y_um * $::dbu)}]

  # Runs of adjacent fillers in every row, the one nearest the aim first
  set best {}
  dict for {row_y cells} $::filler_rows {
    set dy [expr {abs($row_y - $y)}]
    if {[llength $best] && $dy > [lindex $best 0]} continue
    set run {}
    set run_end -1
    foreach cell $cells {
      lassign $cell cell_x cell_width cell_name cell_master orient
      if {$cell_master ni [list $filler $filler_half]} {
        set run {}
        continue
      }
      if {$cell_x != $run_end} { set run {} }
      lappend run $cell
      set run_end [expr {$cell_x + $cell_width}]
      # Shortest run ending here that holds the cell
      while {[llength $run] > 1 && $run_end - [lindex $run 1 0] >= $width} { set run [lrange $run 1 end] }
      set start [lindex $run 0 0]
      if {$run_end - $start < $width} continue
      set cost [expr {abs($start - $x) + $dy}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $start $run]
      }
    }
  }
  if {![llength $best]} { error "ECO: no run of fillers holds $master_name near $x_um $y_um" }
  lassign $best cost row_y start run

  # Replace the fillers
  set orient [lindex $run 0 4]
  set run_end [expr {[lindex $run end 0] + [lindex $run end 1]}]
  foreach cell $run {
    odb::dbInst_destroy [eco_inst [lindex $cell 2]]
    lappend ::displaced [lindex $cell 2]
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  set site [[ord::get_db] findMaster $filler_half]
  for {set fill_x [expr {$start + $width}]} {$fill_x < $run_end} {incr fill_x [$site getWidth]} {
    set fill [odb::dbInst_create $::block $site "${name}_fill_$fill_x"]
    $fill setOrient $orient
    $fill setLocation $fill_x $row_y
    $fill setPlacementStatus PLACED
  }

  # Keep the row list current for the next cell
  set kept {}
  foreach cell [dict get $::filler_rows $row_y] {
    if {[lindex $cell 0] < $start || [lindex $cell 0] >= $run_end} { lappend kept $cell }
  }
  dict set ::filler_rows $row_y $kept
  puts [format "ECO: placed %s (%s) at %.3f %.3f %s, %.1f um from its aim, in place of %d fillers" $name \
    $master_name [expr {$start / double($::dbu)}] [expr {$row_y / double($::dbu)}] $orient \
    [expr {$cost / double($::dbu)}] [llength $run]]
  return $name
}
