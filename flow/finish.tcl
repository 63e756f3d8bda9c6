source flow/settings.tcl
set threads 8
source flow/corners.tcl
read_db build/route/$design.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# FILL
# Plain fillers of every threshold, whose implants must match the row
# neighbours. Decap cells dropped in after routing can break the
# spacing to wires that are already there.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# CHECKS
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file build/final/antenna.rpt
drt::check_drc -output_file build/final/drc.rpt

# SAVE
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db build/final/$design.odb
write_def build/final/$design.def
write_verilog build/final/$design.v
write_sdc build/final/$design.sdc

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same
# extraction. The file is written once for each corner, as the views and a
# parent block read them.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
foreach corner {slow fast} {
  write_spef build/final/${design}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner build/final/${design}_$corner.spef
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
report_design_area
