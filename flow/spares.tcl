# Spare clusters for metal-only fixes, fixed before global placement. Each
# cluster is one row of abutted cells whose inputs share a tie-low cell and
# whose outputs stay open. Every name starts with $spare_prefix.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]

# TRIAL PLACEMENT
# The lane readers and the wake logic are not fenced, so a first placement
# shows where they settle. Everything it placed is unplaced again afterwards.
global_placement -density $place_density

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]
}

# Lane readers, whose names keep the escaped brackets of the netlist
set targets {}
foreach lane {0 1 2 3} {
  set readers {}
  foreach inst [$block getInsts] {
    if {[string first "g_lane\\\[$lane\\\].u_reader." [$inst getName]] == 0} { lappend readers $inst }
  }
  if {![llength $readers]} { error "spares: no cells of lane $lane's reader" }
  lappend targets reader$lane [centroid $readers] none
}

# Wake logic: the cells within three levels ahead of the activity gate's enable.
set gate [$block findInst u_core_gate.u_icg]
if {$gate eq "NULL"} { error "spares: no activity gate" }
set wake {}
set nets [list [[$gate findITerm ENA] getNet]]
for {set level 0} {$level < 3} {incr level} {
  set next {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[lsearch -exact $wake $inst] >= 0} continue
    lappend wake $inst
    if {[[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
    }
  }
  set nets $next
}
lappend targets wake [centroid $wake] none

# Activity gate: it is put beside the core clock mux at the core_clk pin when
# the clock tree is built, so its cluster goes to that pin.
set pin [[$block findBTerm core_clk] getBBox]
lappend targets gate [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$core yMax] - $row_step}]] none

# Lane fences: one cluster in the middle of each fence, inside it.
foreach region [$block getRegions] {
  if {![regexp {^lane(\d)_receiver$} [$region getName] -> lane]} continue
  set box [lindex [$region getBoundaries] 0]
  lappend targets fence$lane [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $region
}

# Grid: cluster centres at the middle of equal cells no wider or taller than
# the pitch.
set columns [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
set grid_rows [expr {int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $grid_rows)}]
    lappend targets grid_${row}_$column [list $x $y] none
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus NONE }
}

# OCCUPIED ROW SPANS
# Fixed cells, macros with their halo, blockages and the fences, row by row.
set occupied [dict create]
proc occupy {x0 y0 x1 y1} {
  set core [$::block getCoreArea]
  set first [expr {max(0, ($y0 - [$core yMin]) / $::row_step)}]
  set last [expr {($y1 - 1 - [$core yMin]) / $::row_step}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend ::occupied $row [list $x0 $x1]
  }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} continue
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  occupy [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# CLUSTER CONTENTS
set cluster_width 0
foreach {kind master} $spare_cluster {
  incr cluster_width [[[ord::get_db] findMaster $master] getWidth]
}

proc fits {x row width area excluded} {
  set x1 [expr {$x + $width}]
  lassign $area ax0 ay0 ax1 ay1
  set y [expr {[[$::block getCoreArea] yMin] + $row * $::row_step}]
  if {$x < $ax0 || $x1 > $ax1 || $y < $ay0 || $y + $::row_step > $ay1} { return 0 }
  foreach box $excluded {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y + $::row_step} { return 0 }
  }
  if {[dict exists $::occupied $row]} {
    foreach span [dict get $::occupied $row] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x1} { return 0 }
    }
  }
  return 1
}

# SEARCH AND PLACE
# Each cluster takes the free row span nearest its target, within the search
# radius, outside every fence but its own. A grid cluster that lands within
# half a pitch of one already placed is dropped, since that one serves its cell.
set radius [expr {round($spare_search * $dbu)}]
set column_step [expr {8 * $site_step}]
set rows [dict create]
foreach row_object [$block getRows] {
  dict set rows [expr {([lindex [$row_object getOrigin] 1] - [$core yMin]) / $row_step}] $row_object
}
set placed {}
set spare_count 0
set spare_area 0.0
foreach {cluster target region} $targets {
  lassign $target tx ty
  if {$region eq "none"} {
    set area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set inside_fence 0
    foreach fence $fences {
      lassign $fence fx0 fy0 fx1 fy1
      if {$tx >= $fx0 && $tx < $fx1 && $ty >= $fy0 && $ty < $fy1} { set inside_fence 1 }
    }
    if {[string match grid_* $cluster] && $inside_fence} {
      puts "spares: $cluster dropped, its target lies in a lane fence, whose own cluster serves it"
      continue
    }
    set excluded $fences
  } else {
    set box [lindex [$region getBoundaries] 0]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set excluded {}
  }

  set candidates {}
  set centre_row [expr {($ty - [$core yMin]) / $row_step}]
  for {set dy -$radius} {$dy <= $radius} {incr dy $row_step} {
    for {set dx -$radius} {$dx <= $radius} {incr dx $column_step} {
      set distance [expr {abs($dx) + abs($dy)}]
      if {$distance > $radius} continue
      set x [expr {[$core xMin] + (($tx - $cluster_width / 2 + $dx - [$core xMin]) / $site_step) * $site_step}]
      lappend candidates [list $distance $x [expr {$centre_row + $dy / $row_step}]]
    }
  }
  set found {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x row
    if {![dict exists $rows $row]} continue
    if {[fits $x $row $cluster_width $area $excluded]} {
      set found [list $x $row $distance]
      break
    }
  }
  if {![llength $found]} {
    if {[string match grid_* $cluster]} {
      puts "spares: $cluster dropped, no free span within [expr {$radius / $dbu}] um of its target"
      continue
    }
    error "spares: no room for cluster $cluster within [expr {$radius / $dbu}] um"
  }
  lassign $found x row distance
  set cx [expr {$x + $cluster_width / 2}]
  set cy [expr {[$core yMin] + $row * $row_step + $row_step / 2}]
  set near ""
  foreach {other ox oy} $placed {
    if {abs($cx - $ox) + abs($cy - $oy) < $spare_pitch * $dbu / 2} { set near $other }
  }
  if {[string match grid_* $cluster] && $near ne ""} {
    puts "spares: $cluster dropped, within half a pitch of $near"
    continue
  }

  # Cells, left to right, in the row's orientation
  set row_object [dict get $rows $row]
  set orient [$row_object getOrient]
  set y [lindex [$row_object getOrigin] 1]
  set tie [odb::dbNet_create $block ${spare_prefix}${cluster}_tie]
  set cells {}
  foreach {kind master} $spare_cluster {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${spare_prefix}${cluster}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    lappend cells $inst
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    incr spare_count
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        if {[[$inst getMaster] getName] eq [dict get $spare_cluster tielo]} { $iterm connect $tie }
      } else {
        $iterm connect $tie
      }
    }
    if {$region ne "none"} { [$block findGroup [$region getName]] addInst $inst }
  }
  occupy [expr {$cx - $cluster_width / 2}] [expr {$cy - 1}] [expr {$cx + $cluster_width / 2}] [expr {$cy + 1}]
  lappend placed $cluster $cx $cy
  puts [format "spares: %-10s target %7.2f %7.2f placed %7.2f %7.2f moved %5.2f um" $cluster \
    [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
    [expr {$distance / double($dbu)}]]
}
global_connect

# KEEP
# Repair leaves the gates and ties alone. The flops stay free, because the
# tree builder stops on a flop marked so.
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]]} continue
  if {[[$inst getMaster] isSequential]} continue
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match ${spare_prefix}* [$net getName]]} { $net setDoNotTouch 1 }
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match ${spare_prefix}* [$inst getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of the core and %.2f%% of the function's %.0f um2 of cells" \
  [expr {[llength $placed] / 3}] $spare_count $spare_area \
  [expr {100.0 * $spare_area * $dbu * $dbu / ([$core dx] * double([$core dy]))}] \
  [expr {100.0 * $spare_area / $cell_area}] $cell_area]
