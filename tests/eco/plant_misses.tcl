# Deliberate misses for the timing ECO stage: the cells of the worst setup
# paths at SS go to RVT, the buffers of the tightest hold paths at FF to
# SLVT (PATHS paths of each), and the hold buffers of the three tightest
# shift-mode hold paths at FF are taken out. Reads and writes the routed
# database of the folder it runs in.
source flow/settings.tcl
source flow/corners.tcl
read_db build/route/$design.odb
source flow/modes.tcl
source $platform/setRC.tcl
estimate_parasitics -placement

proc swap {inst flavour} {
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base own] || $own eq $flavour} { return 0 }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} { return 0 }
  $inst swapMaster $master
  return 1
}

set block [ord::get_db_block]
set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]
set slowed 0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count $paths -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} { incr slowed [swap $inst R] }
  }
}
set hastened 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count $paths -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [regexp {^(HB|BUF)} [[$inst getMaster] getName]]} { incr hastened [swap $inst SL] }
  }
}

# The hold buffers of the tightest shift-mode hold paths at FF are taken out.
set removed {}
foreach path [find_timing_paths -path_delay min -scenes shift_fast -group_path_count 3 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
    if {[regexp {^hold\d+$} $name] && $name ni $removed} { lappend removed $name }
  }
}
# The joined nets are routed again, so the database stays routed.
if {[llength $removed]} {
  set joined {}
  foreach name $removed {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend joined [[$iterm getNet] getName] }
    }
  }
  global_route -start_incremental
  remove_buffers {*}$removed
  foreach name $joined {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0
}
puts "plant_misses: $slowed cells to RVT on setup paths, $hastened buffers to SLVT, [llength $removed] hold buffers removed"
write_db build/route/$design.odb
