source flow/settings.tcl

# LIMITS
set target_utilization 54.0
set utilization_tolerance 0.5
set target_aspect 1.4
set aspect_tolerance 0.01

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set aspect [expr {$core_width / $core_height}]

# UTILIZATION
# Standard cells and macros over the core. Tap cells are physical only and
# are left out, as the floorplan leaves them out when it sizes the core.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0 || $macro_area == 0.0} {
  error "floorplan_outline: the floorplan holds $cells cells and [format %.0f $macro_area] um2 of macros"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "floorplan_outline: core %.2f x %.2f um, %d cells of %.0f um2, macros %.0f um2" \
  $core_width $core_height $cells $cell_area $macro_area]
puts [format "FIGURE core_aspect %.3f" $aspect]
puts [format "FIGURE start_utilization_pct %.2f" $utilization]
set failures 0
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  puts [format "floorplan_outline: FAIL aspect %.3f, not %.2f" $aspect $target_aspect]
  incr failures
}
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  puts [format "floorplan_outline: FAIL utilization %.2f%%, not %.1f%%" $utilization $target_utilization]
  incr failures
}
if {$failures} {
  error "floorplan_outline: $failures figures off target"
}
puts "floorplan_outline: pass"
