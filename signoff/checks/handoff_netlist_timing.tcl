source flow/settings.tcl
set corners $::env(CHECK_CORNER)
source flow/corners.tcl
set views $::env(HANDOFF_DIR)

# The delivered netlist, parasitics and functional constraints alone, as a
# flat timing of the chip would read them.
read_verilog $views/$design.v
link_design $design
read_spef -corner $corners $views/${design}_$corners.spef
set ::clock_tree_built 1
read_sdc $views/${design}_func.sdc

set out [open $::env(FIGURES) w]
puts $out [format "%s\tnetlist_worst_setup\t%.1f" $corners [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "%s\tnetlist_worst_hold\t%.1f" $corners [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out
puts "handoff_netlist_timing: $corners done"
