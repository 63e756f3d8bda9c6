source flow/settings.tcl
source flow/corners.tcl
read_db build/func_eco/$design.odb
source flow/modes.tcl
source $platform/setRC.tcl
file mkdir build/final
global_connect

# CHECKS
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file build/final/antenna.rpt
drt::check_drc -output_file build/final/drc_check.rpt

# SAVE
write_db build/final/$design.odb
write_def build/final/$design.def
write_verilog build/final/$design.v
write_sdc build/final/$design.sdc

# PARASITICS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
foreach corner {slow fast} {
  write_spef build/final/${design}_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner build/final/${design}_$corner.spef
  read_spef -corner shift_$corner build/final/${design}_$corner.spef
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
