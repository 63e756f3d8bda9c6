source flow/settings.tcl

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# CORNERS
set corners $::env(CHECK_CORNERS)
source flow/corners.tcl
read_def $::env(LAYOUT_DEF)

# PARASITICS
# The final layout has extracted parasitics, one file a corner, named by
# LAYOUT_SPEF with CORNER in place of the corner's name. A placed layout has
# none yet, so its wires are estimated from the placement.
if {$::env(LAYOUT_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(LAYOUT_SPEF)]
  }
  set parasitics extracted
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CONSTRAINTS
# A layout with extracted parasitics is routed, so its trees are built and
# the port budgets count from the clock arrival at the port registers.
set ::clock_tree_built [expr {$parasitics eq "extracted"}]
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
puts "timing: [file tail $::env(LAYOUT_DEF)], parasitics $parasitics"
