source flow/settings.tcl
source flow/corners.tcl
read_db build/cts/$design.odb
source flow/modes.tcl
source $platform/setRC.tcl
set_dont_use $dont_use

# SCAN ENABLE
# The shift-mode exception on the scan flops' data pins holds only while
# scan_en reaches every SE pin at 1 in that mode. Unused spare flops have
# their SE tied low.
set_mode shift
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"] {
  if {[string match ${spare_prefix}* [get_full_name $pin]]} continue
  if {[sta::pin_sim_logic_value $pin] ne "1"} { error "[get_full_name $pin] is not held at 1 in shift mode" }
}
set_mode func

# GLOBAL ROUTE
# Signals route on M2 to M7 and clock trunks on M5 to M7. M8 and M9 carry
# only the supply straps.
set_routing_layers -signal $signal_layers -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
# M6 is the one horizontal layer that crosses the bank row, and every crossing
# wire passes the derated gcells at a bank's edge. At 0.25 about 650 wires over
# bank 1 left one track short on 28 such edges; M6 is derated less.
set_global_routing_layer_adjustment M6 0.10
global_route -congestion_report_file build/route/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Slew is repaired with the scan ports free, so the scan enable and scan mode
# trees are held to the limits too, and with a margin for the extracted wires.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
set scan_ports [get_ports {scan_mode scan_en scan_clk scan_in*}]
unset_case_analysis $scan_ports
repair_design -slew_margin 10
set_case_analysis 0 $scan_ports
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
source flow/lane_balance.tcl
source flow/lane_fences.tcl
join_lane_fences
detailed_placement
global_route -end_incremental -congestion_report_file build/route/congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1

# THRESHOLD RECOVERY
source flow/vt_recovery.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# HOLD BUFFERS
source flow/hold_classes.tcl

# DETAILED ROUTE
# The router stops after ninety minutes, with markers left, rather than running
# on where it no longer converges.
detailed_route -output_drc build/route/drc.rpt -droute_end_iter 64 -droute_time_limit 5400 -verbose 1

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so the check finds
# nothing there. It stays so that a kit with rules stops here.
check_antennas -report_file build/route/antenna.rpt

# SAVE
write_db build/route/$design.odb
write_def build/route/$design.def
