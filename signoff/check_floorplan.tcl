source flow/settings.tcl

# TARGETS
set target_utilization 0.54
set target_aspect 1.4
set target_signal_top M7
set target_supply_layers {M8 M9}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc microns {value} { expr {double($value) / $::dbu} }
proc judge {ok text} {
  puts "[expr {$ok ? {pass} : {FAIL}}] $text"
  if {!$ok} { incr ::failures }
}

# SETTINGS
judge [expr {$core_utilization == $target_utilization && $core_aspect == $target_aspect}] \
  "flow settings: utilization $core_utilization, aspect $core_aspect"
judge [expr {[lindex [split $signal_layers -] 1] eq $target_signal_top && $supply_layers eq $target_supply_layers}] \
  "flow settings: signals on $signal_layers, supplies on $supply_layers"

# OUTLINE
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
judge [expr {abs($aspect - $target_aspect) < 0.01}] [format "core %.2f x %.2f um, aspect %.3f (%.1f)" $core_width $core_height $aspect $target_aspect]

# START UTILIZATION
# The synthesized netlist's own cells, each plain flop counted as the scan
# flop that replaces it, with the macros as placed.
set cell_area 0.0
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s} $line -> name]} {
    regsub {^DFFHQNx(\d)_} $name {SDFHx\1_} name
    set master [[ord::get_db] findMaster $name]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $netlist
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [microns [[$inst getBBox] dx]] * [microns [[$inst getBBox] dy]]}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
judge [expr {abs($utilization - $target_utilization) < 0.005}] [format "start utilization %.3f (%.2f)" $utilization $target_utilization]

# MACROS
# Orientation, and the edge of the outline that the signal pins face.
proc pin_side {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set gaps [dict create \
    west [expr {$x / $count - [$box xMin]}] east [expr {[$box xMax] - $x / $count}] \
    south [expr {$y / $count - [$box yMin]}] north [expr {[$box yMax] - $y / $count}]]
  lindex [lsort -real -stride 2 -index 1 $gaps] 0
}
proc macros_of {master} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  lmap name [lsort -dictionary $names] { $::block findInst $name }
}
set expected {
  fakeram7_2048x39 {{R0 west}}
  fakeram_256x128 {{MY east} {R0 west} {MY east} {R0 west}}
  fakeram7_64x256 {{R0 west}}
  fakeram7_256x32 {{MY east}}
}
foreach {master wanted} $expected {
  set found [macros_of $master]
  judge [expr {[llength $found] == [llength $wanted]}] "$master: [llength $found] placed"
  foreach inst $found want $wanted {
    if {$inst eq ""} continue
    lassign $want orientation side
    set got [list [$inst getOrient] [pin_side $inst]]
    judge [expr {$got eq $want}] "[$inst getName]: $got ($want)"
  }
}
set descriptor [lindex [macros_of fakeram7_2048x39] 0]
set east_gap [expr {[$core xMax] - [[$descriptor getBBox] xMax]}]
judge [expr {abs($east_gap - round($output_column * $dbu)) <= round(0.432 * $dbu)}] \
  "descriptor table one output column from the east edge"
foreach bank [macros_of fakeram_256x128] {
  judge [expr {[$core yMax] - [[$bank getBBox] yMax] < 2.16 * $dbu}] "[$bank getName] on the north edge"
}
set window [lindex [macros_of fakeram7_64x256] 0]
set window_box [$window getBBox]
set middle [expr {([$window_box yMin] + [$window_box yMax]) / 2.0 - [$core yMin]}]
judge [expr {abs($middle / [$core dy] - 0.5) < 0.05}] [format "window RAM at %.0f%% of the height" [expr {100.0 * $middle / [$core dy]}]]

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
set crowded 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo - 1 && [$row_box xMax] > [$box xMin] - $halo + 1 &&
        [$row_box yMin] < [$box yMax] + $halo - 1 && [$row_box yMax] > [$box yMin] - $halo + 1} {
      incr crowded
    }
  }
}
judge [expr {$crowded == 0}] "no rows within the $macro_halo um halo of a macro ($crowded)"
set keepout 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] > 0 && [$box xMax] <= [$window_box xMin] && [$box xMax] > [$window_box xMin] - 2 * $halo - $dbu &&
      [$box yMin] < [$window_box yMax] && [$box yMax] > [$window_box yMin] &&
      [$box dx] >= round($window_keepout * $dbu)} {
    set keepout 1
  }
}
judge $keepout "keep-out in front of the window RAM's pins"

# PINS
proc port_side {port} {
  set die [$::block getDieArea]
  set box [$port getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set misplaced {}
set lane_span {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set side [port_side $port]
  set box [$port getBBox]
  switch -glob -- $name {
    lane* {
      set want west
      set lane [string index $name 4]
      dict lappend lane_span $lane [$box yMin]
    }
    dec_* { set want east }
    mgmt_* - core_* { set want north }
    scan_* {
      set want [expr {$side eq "south" ? "south" : "north"}]
      set offset [microns [expr {[$box xMin] - [$core xMin]}]]
      if {$offset > $pin_corner_share * $core_width && $offset < (1 - $pin_corner_share) * $core_width} {
        set want corner
      }
    }
    default { set want unknown }
  }
  if {$side ne $want} { lappend misplaced "$name ($side)" }
}
judge [expr {![llength $misplaced]}] "ports on their sides [lrange $misplaced 0 4]"
set ordered 1
foreach lane {0 1 2} {
  set next [expr {$lane + 1}]
  if {[tcl::mathfunc::min {*}[dict get $lane_span $lane]] <= [tcl::mathfunc::max {*}[dict get $lane_span $next]]} {
    set ordered 0
  }
}
judge $ordered "lanes in order from north to south"
set clock_x [microns [[[$block findBTerm core_clk] getBBox] xMin]]
judge [expr {abs($clock_x - [microns [$core xMin]] - $core_width / 2) < 0.1 * $core_width}] [format "core_clk at %.0f um of %.0f" $clock_x $core_width]

# LAYERS
set top_level [[[ord::get_db_tech] findLayer $target_signal_top] getRoutingLevel]
set high_pins {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$port getName] }
    }
  }
}
judge [expr {![llength $high_pins]}] "signal pins on $target_signal_top or below [lrange $high_pins 0 4]"
foreach net_name {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set layers [[$box getTechLayer] getName] 1 }
    }
  }
  set pin_layers {}
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
  }
  set missing {}
  foreach layer $target_supply_layers {
    if {![dict exists $layers $layer]} { lappend missing $layer }
  }
  judge [expr {![llength $missing]}] "$net_name straps on [lsort [dict keys $layers]]"
  judge [expr {[dict keys $pin_layers] eq [lindex $target_supply_layers end]}] "$net_name pins on [dict keys $pin_layers]"
}

# SCAN
# Every flop but the asynchronously cleared reset synchronizers is a scan
# flop, and each scan enable is driven.
# An unused spare flop, with its clock and inputs on a tie cell and its
# output open, stays off the chains.
proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} { return 0 }
  foreach pin {CLK D SI SE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { return 0 }
    if {![string match TIE* [[[[$net getFirstOutput] getInst] getMaster] getName]]} { return 0 }
  }
  set output [[$inst findITerm QN] getNet]
  expr {$output eq "NULL" || [llength [$output getITerms]] == 1}
}
set plain {}
set scan 0
set spares 0
set floating 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFH* $master]} { lappend plain [$inst getName] }
  if {[string match SDFH* $master]} {
    if {[unused_spare $inst]} {
      incr spares
      continue
    }
    incr scan
    if {[[$inst findITerm SE] getNet] eq "NULL"} { incr floating }
  }
}
judge [expr {![llength $plain]}] "$scan scan flops, [llength $plain] plain [lrange $plain 0 2], $spares unused spare flops off the chains"
judge [expr {$floating == 0}] "scan enables connected ($floating open)"

# Each chain runs from its scan input through SI and QN pins, and any buffers
# or inverter pairs that repair put between them, to the scan_mode gate of its
# scan output. Every branch of buffers is followed, since repair may split a
# flop's loads over several.
proc next_scan_flop {net {depth 0} {inverted 0}} {
  if {$depth > 8} { return "" }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && !$inverted} { return [$iterm getInst] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
    set flop [next_scan_flop [$output getNet] [expr {$depth + 1}] $flip]
    if {$flop ne ""} { return $flop }
  }
  return ""
}
set chained 0
set broken {}
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  while {[set flop [next_scan_flop $net]] ne ""} {
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  set gate [$block findInst scan_out_gate_$index]
  set ends [expr {$gate ne "NULL" && [lsearch -exact [lmap iterm [$net getITerms] {$iterm getInst}] $gate] >= 0}]
  if {!$length || !$ends} { lappend broken $index }
  incr chained $length
}
judge [expr {![llength $broken] && $chained == $scan}] "16 scan chains hold $chained of $scan scan flops, broken: $broken"

if {$failures} {
  error "floorplan check: $failures failed"
}
puts "floorplan check: all passed"
