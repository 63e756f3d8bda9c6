source flow/settings.tcl
source flow/corners.tcl
read_db build/base/$design.odb
source flow/modes.tcl
source $platform/setRC.tcl
file mkdir build/metal

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BASE
# A metal-only change is worth something only on the layout that was taped
# out, so the rebuilt base must be that layout, byte for byte.
set record [open runs/eco_base.sha256]
set wanted [lindex [gets $record] 0]
close $record
set found [lindex [exec sha256sum build/base/$design.def] 0]
if {$found ne $wanted} {
  error "metal ECO: the rebuilt base build/base/$design.def ($found) is not the recorded base ($wanted); a metal-only change applies to that base alone"
}
puts "metal ECO: base build/base/$design.def is the recorded base $wanted"

# BASE CELLS
# Every cell's master, place and orientation, to show afterwards that the
# change added, removed, moved and resized none.
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source flow/eco_edit.tcl

# CHANGES
global_route -start_incremental
set change eco/g7_lane_reset_wake.tcl
puts "metal ECO: change list $change"
source $change

# NOTHING PLACED
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend added $name
  } elseif {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "metal ECO: $name moved or changed its master"
  }
}
if {[llength $added] || [llength [$block getInsts]] != [dict size $base_cells]} {
  error "metal ECO: cells were added or removed ([lrange $added 0 4])"
}

# WIRES
# Only the touched nets lose their wires and are routed again.
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "metal ECO: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file build/metal/congestion.rpt
detailed_route -output_drc build/metal/drc.rpt -droute_end_iter 64 -droute_time_limit 1800 -verbose 1
global_connect

# CHECKS
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file build/metal/antenna.rpt
drt::check_drc -output_file build/metal/drc_check.rpt

# SAVE
write_db build/metal/$design.odb
write_def build/metal/$design.def
write_verilog build/metal/$design.v
write_sdc build/metal/$design.sdc

# PARASITICS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
foreach corner {slow fast} {
  write_spef build/metal/${design}_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner build/metal/${design}_$corner.spef
  read_spef -corner shift_$corner build/metal/${design}_$corner.spef
}

# TIMING
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1
report_check_types -violators -max_slew -max_capacitance -max_fanout
report_clock_skew -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
foreach scene {shift_slow shift_fast} {
  report_checks -path_delay min -scene $scene -group_path_count 3 -digits 1
}
report_design_area
