# Deliberate misses for the timing ECO stage, of the kinds that MISSES lists
# (setup and hold unless set). Setup: the cells of the PATHS worst setup
# paths at SS go to RVT. Hold: the buffers of the PATHS tightest hold paths
# at FF go to SLVT, and the hold buffers of the three tightest shift-mode
# hold paths at FF are taken out. Slew: the drivers of the NETS longest
# signal nets go to the weakest size of their function. Reads and writes the
# routed database of the folder it runs in.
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
set misses [expr {[info exists ::env(MISSES)] ? $::env(MISSES) : {setup hold}}]
foreach kind $misses {
  if {$kind ni {setup hold slew}} { error "plant_misses: no kind of miss is named $kind" }
}
set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]
set nets [expr {[info exists ::env(NETS)] ? $::env(NETS) : 12}]

# SETUP
set slowed 0
if {"setup" in $misses} {
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count $paths -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} { incr slowed [swap $inst R] }
    }
  }
}

# HOLD
set hastened 0
set removed {}
if {"hold" in $misses} {
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count $paths -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [regexp {^(HB|BUF)} [[$inst getMaster] getName]]} { incr hastened [swap $inst SL] }
    }
  }
  foreach path [find_timing_paths -path_delay min -scenes shift_fast -group_path_count 3 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
      if {[regexp {^hold\d+$} $name] && $name ni $removed} { lappend removed $name }
    }
  }
}

# SLEW AND CAPACITANCE
# The weakest master of the same function, flavour and pins that is no
# wider, so that the cell stays legal where it stands. Dont-use sizes count,
# because repair keeps loads within the usable sizes' limits and only the
# fractional sizes (such as INVxp33, 23 fF) give a capacitance miss.
proc drive {name} {
  regexp {x(\d*)p?(\d*)f?_ASAP7} $name -> whole fraction
  return [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.$fraction")}]
}
set weakest_of [dict create]
proc weakest {master} {
  if {[dict exists $::weakest_of [$master getName]]} { return [dict get $::weakest_of [$master getName]] }
  set best NULL
  if {![regexp {^(\w+?)x\w+_ASAP7_75t_(R|L|SL)$} [$master getName] -> function flavour]} {
    dict set ::weakest_of [$master getName] NULL
    return NULL
  }
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}x\\w+_ASAP7_75t_${flavour}\$" $name]} continue
      if {[lsort [lmap mterm [$candidate getMTerms] { $mterm getName }]] ne $pins} continue
      if {[$candidate getWidth] > [$master getWidth]} continue
      if {$best eq "NULL" || [drive $name] < [drive [$best getName]]} { set best $candidate }
    }
  }
  dict set ::weakest_of [$master getName] $best
  return $best
}

# Signal nets with one combinational driver that has a weaker twin, the
# largest load at SS first. Clock nets, kept cells and spare cells are left
# alone, and so are nets held constant by case analysis, whose limits the
# timer does not check.
set weakened {}
if {"slew" in $misses} {
  set candidates {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getWire] eq "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
    if {[string match ${spare_prefix}* [$inst getName]] || [string match ICG* [$master getName]]} continue
    set weaker [weakest $master]
    if {$weaker eq "NULL" || $weaker eq $master} continue
    set pin [get_pins -quiet [$inst getName]/[[$driver getMTerm] getName]]
    if {![llength $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    set load [[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max]
    lappend candidates [list $load [$inst getName] [$master getName] [$weaker getName] [$net getName]]
  }
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {[llength $weakened] >= $nets} break
    lassign $candidate load name from to net_name
    if {[lsearch -exact -index 0 $weakened $name] >= 0} continue
    lappend weakened [list $name $from $to [format %.1f [expr {$load * 1e15}]] $net_name]
  }
}

# REROUTE
# Removed buffers join nets, and a new size moves the pins, so every net on
# these cells is routed again and the database stays routed.
if {[llength $removed] || [llength $weakened]} {
  set touched {}
  foreach name [concat $removed [lmap entry $weakened { lindex $entry 0 }]] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend touched [[$iterm getNet] getName] }
    }
  }
  global_route -start_incremental
  if {[llength $removed]} { remove_buffers {*}$removed }
  foreach entry $weakened {
    lassign $entry name from to load net_name
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $to]
    puts "plant_misses: $name $from to $to, driving $net_name, $load fF"
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0
}
puts "plant_misses: $slowed cells to RVT on setup paths, $hastened buffers to SLVT, [llength $removed] hold buffers removed,\
  [llength $weakened] drivers weakened"
write_db build/route/$design.odb
