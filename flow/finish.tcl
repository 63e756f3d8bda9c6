source flow/settings.tcl
source flow/corners.tcl
read_db build/eco/$design.odb
source flow/modes.tcl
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

# SUPPLY DROP
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# They take the sheet values of the extraction rules. This is the flow's own
# estimate, fed at bumps over the whole top layer. The SRAM views state 0.7 V,
# so the slow corner's 0.63 V is named.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -corner slow -source_type BUMPS
analyze_power_grid -net VSS -corner slow -source_type BUMPS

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
