# UNCONSTRAINED ENDPOINTS
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "unconstrained endpoints"
}

# MACROS
# Each macro is fixed inside the core on the manufacturing grid, and no two
# come closer than their halos.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { error "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
  set halo [expr {round($macro_halo * $dbu)}]
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] + $halo && [lindex $other_box 0] < [$box xMax] + $halo &&
        [$box yMin] < [lindex $other_box 3] + $halo && [lindex $other_box 1] < [$box yMax] + $halo} {
      error "macros $name and $other overlap or break their halos"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
# Cells off their rows touch no rail until detailed placement.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
