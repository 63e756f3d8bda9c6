source flow/settings.tcl
source flow/corners.tcl

# The flow's stage mends the routed layout; a functional ECO runs it again on
# its own result, in folders that the environment names.
set eco_from [expr {[info exists ::env(TIMING_ECO_FROM)] ? $::env(TIMING_ECO_FROM) : "build/route"}]
set eco_to [expr {[info exists ::env(TIMING_ECO_TO)] ? $::env(TIMING_ECO_TO) : "build/eco"}]
read_db $eco_from/$design.odb
source flow/modes.tcl
source $platform/setRC.tcl
set_dont_use $dont_use
file mkdir $eco_to

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scenes [concat $corners [lmap corner $corners { string cat shift_ $corner }]]

# PARASITICS
# Extracted as sign-off extracts them: the same rules, one process corner,
# and a resistance on every via layer. V9 has none in the platform, so it
# gets sign-off's value for the extraction and its own back before saving.
proc extract {spef} {
  set v9 [$::tech findLayer V9]
  set saved [$v9 getResistance]
  $v9 setResistance 6.3
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  $v9 setResistance $saved
  foreach corner $::corners {
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
  }
}

# MISSES
# Worst slack and failing endpoints of each scene, with slew and capacitance.
proc slacks {delay scene count limit} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -scenes $scene -format end -group_path_count $count \
    -endpoint_path_count 1 -slack_max $limit
  set slacks {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {\s([-\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} { lappend slacks $slack }
  }
  return $slacks
}
proc misses {} {
  set result [dict create]
  foreach scene $::scenes {
    foreach {check delay} {setup max hold min} {
      set worst [slacks $delay $scene 1 1e9]
      if {![llength $worst]} { error "timing ECO: no $check paths reported in scene $scene" }
      set failing [llength [slacks $delay $scene 1000000 -0.001]]
      dict set result $scene $check [list [tcl::mathfunc::min {*}$worst] $failing]
    }
  }
  dict set result slew [sta::max_slew_violation_count]
  dict set result capacitance [sta::max_capacitance_violation_count]
  return $result
}

proc report_misses {label result} {
  foreach scene $::scenes {
    foreach check {setup hold} {
      lassign [dict get $result $scene $check] worst failing
      puts [format "timing ECO %-6s %-10s %-5s worst %8.1f ps, %5d failing endpoints" $label $scene $check $worst $failing]
    }
  }
  puts [format "timing ECO %-6s slew misses %d, capacitance misses %d" $label [dict get $result slew] [dict get $result capacitance]]
}

# Hold that passes by less than the aim is repaired as well. A shift-mode scan
# input path came out of routing at +0.8 ps, which leaves no room for the
# difference between this extraction and sign-off's.
set hold_aim 5.0                           ;# ps

proc close_hold {result} {
  foreach scene $::scenes {
    if {[lindex [dict get $result $scene hold] 0] < $::hold_aim} { return 1 }
  }
  return 0
}

proc needs_fix {result} {
  if {[dict get $result slew] || [dict get $result capacitance]} { return 1 }
  foreach scene $::scenes {
    foreach check {setup hold} {
      if {[lindex [dict get $result $scene $check] 1] > 0} { return 1 }
    }
  }
  return [close_hold $result]
}

extract $eco_to/before.spef
set before [misses]
report_misses before $before

if {![needs_fix $before]} {
  puts "timing ECO: nothing to fix, the routed database passes on unchanged"
} else {

  # STARTING STATE
  # Each cell's master and each net's pins, to find what changed.
  set start_master [dict create]
  foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
  }
  proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  }
  set start_pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_pins [$net getName] [net_pins $net]
  }

  # REPAIR
  # Against the extracted parasitics, and only for the kinds of miss that
  # were found. Slew is repaired with the scan ports free, as in routing. A
  # tool may add options of its own to keep repair to the ends that miss.
  if {![info exists eco_repair_options]} { set eco_repair_options {setup {} hold {}} }
  global_route -start_incremental
  if {[dict get $before slew] || [dict get $before capacitance]} {
    set scan_ports [get_ports {scan_mode scan_en scan_clk scan_in*}]
    unset_case_analysis $scan_ports
    repair_design
    set_case_analysis 0 $scan_ports
  }

  # Setup is repaired to 5 ps, because repair times the nets it changes on
  # estimated wires. With a 0 ps aim, one planted case ended repair at +0.5 ps
  # and read -1.3 ps once routed and extracted.
  set margin [list setup 5 hold $hold_aim]
  foreach check {setup hold} {
    set failing 0
    foreach scene $scenes {
      incr failing [lindex [dict get $before $scene $check] 1]
    }
    if {$failing || ($check eq "hold" && [close_hold $before])} {
      repair_timing -$check -${check}_margin [dict get $margin $check] {*}[dict get $eco_repair_options $check]
    }
  }

  # LEGALIZE
  # Unchanged cells are locked around the legalizer, so only new and resized
  # cells move. Locked before the repair, they would not be resized either.
  set added 0
  set resized 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_master $name]} {
      incr added
    } elseif {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set removed 0
  dict for {name master} $start_master {
    if {[$block findInst $name] eq "NULL"} { incr removed }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # WIRES
  # Only nets whose pins changed, or whose cells moved or were resized, are
  # routed again. Repair already drops the wires of the nets it changes.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {[dict exists $start_master $inst_name] && [dict get $start_master $inst_name] ne [[[$iterm getInst] getMaster] getName]} {
          set changed 1
          break
        }
      }
    }
    if {!$changed} continue
    incr rerouted
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "timing ECO: $added cells added, $removed removed, $resized resized, $rerouted nets rerouted"
  global_route -end_incremental -congestion_report_file $eco_to/congestion.rpt
  detailed_route -output_drc $eco_to/drc.rpt -droute_end_iter 64 -droute_time_limit 1800 -verbose 1

  # AFTER
  extract $eco_to/after.spef
  set after [misses]
  report_misses after $after
  if {[needs_fix $after]} { puts "timing ECO: misses remain, see the table above" }
}

write_db $eco_to/$design.odb
write_def $eco_to/$design.def
