source flow/settings.tcl
source signoff/checks/handoff_port_groups.tcl
set corner $::env(CHECK_CORNER)
set process [dict get {slow SS fast FF} $corner]
set views $::env(HANDOFF_DIR)

# LIBRARIES
# The parent's own cells, for the drivers of its ports, and the block's
# model of this corner alone.
foreach vt $vt_flavours {
  set flavour [dict get {R RVT L LVT SL SLVT} $vt]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
}
read_liberty $views/${design}_$corner.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$design.lef

# PARENT
# A parent that wires every pin of the block to a port of its own.
set master [[ord::get_db] findMaster $design]
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit + 1) : $bit + 1}]
    dict set buses $base [list $direction $width]
  } else {
    dict set buses $name [list $direction 0]
  }
}
set parent build/checks/handoff/parent.v
set out [open $parent w]
puts $out "module parent ([join [dict keys $buses] {, }]);"
dict for {name entry} $buses {
  lassign $entry direction width
  puts $out "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $out "  $design u_block ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $parent
link_design parent

# CONSTRAINTS
# The block's budgets at its pins, as the block's own timing gave them for
# this corner. The model's delay arcs carry no derate, and its setup and
# hold arcs already carry the block's, so the parent derates the block's
# cell delays as it derates its own cells.
read_sdc $::env(PIN_SDC)
set_timing_derate -early 0.95 -cell_delay [get_cells u_block]
set_timing_derate -late 1.05 -cell_delay [get_cells u_block]
set figures [dict create]

# CLOCK PINS
# The model gives the earliest and latest clock arrival at the registers
# behind each clock pin, from tables over the slew at the pin, which the
# timer reads for its own latency report only. They are read from the file
# here and derated as the parent derates the block.
set view [open $views/${design}_$corner.lib]
set text [read $view]
close $view
regsub -all {\\\n} $text {} text
set templates [dict create]
foreach {all name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
  dict set templates $name [split $index ,]
}

proc table_value {index values slew} {
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index $i-1]
  set x1 [lindex $index $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

foreach clock $port_clocks {
  set pin [get_pins u_block/$clock]
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "handoff_model_timing: the model has no pin $clock"
  }
  set body [string range $text $start [string first "\n    pin(" $text $start+1]]
  if {![regexp {clock : true;} $body]} {
    error "handoff_model_timing: $clock is no clock pin in the model"
  }
  foreach {kind side derate} {min_clock_tree_path earliest 0.95 max_clock_tree_path latest 1.05} {
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $kind]
    if {![regexp $pattern $body -> template values]} {
      error "handoff_model_timing: $clock has no $kind table"
    }
    set rail [dict get {earliest min latest max} $side]
    set slew [get_property $pin slew_${rail}_rise]
    set arrival [get_property $pin arrival_${rail}_rise]
    set tree [table_value [dict get $templates $template] [split $values ,] $slew]
    dict set figures ${clock}_$side [expr {$arrival + $derate * $tree}]
  }
}

# PORTS
dict for {group names} $port_groups {
  foreach {check delay} {setup max hold min} {
    lassign [group_slack $names $delay] slack credit
    dict set figures ${group}_$check $slack
    dict set figures ${group}_${check}_credit $credit
  }
}
write_figures $::env(FIGURES) $corner $figures
puts "handoff_model_timing: $corner done"
