source flow/settings.tcl
source flow/setup.tcl
read_db build/place/${design}_global.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# DETAILED PLACEMENT
detailed_placement

# TIMING REPAIR
# The window tracker's stage-1 compare is a ripple chain of some thirty
# cells behind the window RAM's read data. Its cells sit within a few microns
# of each other, so wires cost little and only cell choice and sizing close it.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
repair_timing -setup -setup_margin 10
source flow/lane_fences.tcl
join_lane_fences
detailed_placement
improve_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# THRESHOLD SHARES
# SLVT may take at most a quarter of the cells.
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "vt %-2s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
if {[dict get $counts SL] > 0.25 * $total} { error "SLVT above a quarter of the cells" }

# SAVE
write_db build/place/$design.odb
write_def build/place/$design.def
write_verilog build/place/$design.v
