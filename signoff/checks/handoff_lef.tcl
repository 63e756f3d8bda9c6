source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_DIR)/$design.lef

# LIMITS
# Die of the frozen outline, in um, and what a pin may miss an edge by.
set die_width 255.80
set die_height 183.33
set die_tolerance 0.005
set lane_pins 75
set scan_corner_share 0.15

set failures 0
proc fail {text} {
  puts "handoff_lef: FAIL $text"
  incr ::failures
}

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "handoff_lef: the LEF has no macro $design"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts [format "FIGURE handoff_lef_width_um %.3f" $width]
puts [format "FIGURE handoff_lef_height_um %.3f" $height]
if {abs($width - $die_width) > $die_tolerance || abs($height - $die_height) > $die_tolerance} {
  fail [format "size %.3f x %.3f um, die %.2f x %.2f um" $width $height $die_width $die_height]
}

# PIN SIDES
# A pin is on the side whose edge its shapes touch; one on no edge or on
# two counts as misplaced.
set sides [dict create]
set centres [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $mterm
    continue
  }
  set touched {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set x0 [ord::dbu_to_microns [$box xMin]]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set x1 [ord::dbu_to_microns [$box xMax]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      if {$x0 <= 0} { lappend touched west }
      if {$x1 >= $width} { lappend touched east }
      if {$y0 <= 0} { lappend touched south }
      if {$y1 >= $height} { lappend touched north }
      dict set centres $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  set touched [lsort -unique $touched]
  if {[llength $touched] != 1} {
    fail "pin $name touches the edges {$touched}"
    continue
  }
  dict set sides $name [lindex $touched 0]
}
puts "handoff_lef: [dict size $sides] signal pins, [llength $supplies] supply pins"

proc pins_matching {pattern} {
  lsort [lmap name [dict keys $::sides] { if {![string match $pattern $name]} continue; set name }]
}

proc expect_side {pattern side} {
  set names [pins_matching $pattern]
  if {![llength $names]} {
    fail "no pin matches $pattern"
  }
  set wrong [lmap name $names { if {[dict get $::sides $name] eq $side} continue; set name }]
  if {[llength $wrong]} {
    fail "[llength $wrong] pins of $pattern are not on the $side side, such as [lindex $wrong 0]"
  }
  return $names
}

# Lanes on the west edge in lane order, lane 0 to the north.
set previous_bottom $height
foreach lane {0 1 2 3} {
  set names [expect_side lane${lane}_* west]
  if {[llength $names] != $lane_pins} {
    fail "lane $lane has [llength $names] pins, not $lane_pins"
  }
  set heights [lmap name $names { lindex [dict get $centres $name] 1 }]
  set top [tcl::mathfunc::max {*}$heights]
  set bottom [tcl::mathfunc::min {*}$heights]
  if {$top >= $previous_bottom} {
    fail [format "lane %d pins reach up to %.2f um, into the lane above it (%.2f um)" $lane $top $previous_bottom]
  }
  set clock [lindex [dict get $centres lane${lane}_clk] 1]
  puts [format "FIGURE handoff_lane%d_pins_um %.2f %.2f clock %.2f" $lane $bottom $top $clock]
  set previous_bottom $bottom
}

# Decoder on the east edge, clocks, resets and register port on the north.
set names [expect_side dec_* east]
set heights [lmap name $names { lindex [dict get $centres $name] 1 }]
puts [format "FIGURE handoff_decoder_pins_um %d %.2f %.2f" [llength $names] [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights]]
expect_side mgmt_* north
expect_side core_clk north
expect_side core_rst_n north
set core_clock_x [lindex [dict get $centres core_clk] 0]
puts [format "FIGURE handoff_core_clk_x_um %.2f" $core_clock_x]
if {abs($core_clock_x - $width / 2) > 2.0} {
  fail [format "core_clk at x %.2f um, not at the middle of the north edge" $core_clock_x]
}

# Scan pins near the west corners, on the north or the south edge.
foreach name [pins_matching scan_*] {
  lassign [dict get $centres $name] x y
  if {[dict get $sides $name] ni {north south} || $x > $scan_corner_share * $width} {
    fail [format "scan pin %s on the %s side at x %.2f um, not near a west corner" $name [dict get $sides $name] $x]
  }
}
set placed [llength [concat [pins_matching lane*] [pins_matching dec_*] [pins_matching mgmt_*] [pins_matching core_*] [pins_matching scan_*]]]
if {$placed != [dict size $sides]} {
  fail "[expr {[dict size $sides] - $placed}] pins belong to no known group"
}

# SUPPLY PINS AND OBSTRUCTIONS
foreach {name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    fail "no $use pin $name"
    continue
  }
  set layers {}
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      incr straps
    }
  }
  puts "FIGURE handoff_${name}_straps $straps on [lsort -unique $layers]"
  if {[lsort -unique $layers] ne $supply_pin_layer} {
    fail "$name has shapes on [lsort -unique $layers], not only on $supply_pin_layer"
  }
}
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
puts "handoff_lef: obstructions on $blocked"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $blocked} {
    fail "no obstruction on $layer"
  }
}

if {$failures} {
  error "handoff_lef: $failures failures"
}
puts "handoff_lef: pass"
