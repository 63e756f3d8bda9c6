# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * 10000}] [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift mode: every clock mux passes scan_clk, so all domains run as one.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the functional clock inputs low in scan shift, so the clock
# muxes pass scan_clk alone and no functional clock gates it.
set_case_analysis 0 [get_ports {core_clk lane0_clk lane1_clk lane2_clk lane3_clk mgmt_clk}]

# SCAN FLOP DATA PINS
# With scan_en at 1 every scan flop loads its scan input: the cell's next state
# is SI whenever SE is 1, so nothing that reaches a functional data pin is
# captured in this mode. The library keeps an unconditional hold arc on D
# beside its arcs conditioned on SE, and that arc alone would pad the data
# paths within and between domains for shift. Hold to these pins is therefore
# not checked in this mode on paths that registers launch. Paths from the
# ports keep their hold check, so every input stays timed at both edges. The
# layout flow checks at routing that every SE pin is held at 1 here.
set data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == D"]
set input_reached {}
foreach pin [get_fanout -from [all_inputs] -flat -endpoints_only] { dict set input_reached $pin 1 }
set register_only {}
set shared {}
foreach pin $data_pins {
  if {[dict exists $input_reached $pin]} { lappend shared $pin } else { lappend register_only $pin }
}
# Data pins that no input reaches see only register-launched paths, so they
# are named without -from. A -from over every register would make each search
# over this exception's paths start from all of them.
set_false_path -hold -to $register_only
set registers {}
foreach cell [all_registers] { dict set registers $cell 1 }
set launching {}
foreach cell [get_fanin -to $shared -flat -startpoints_only -only_cells] {
  if {[dict exists $registers $cell]} { lappend launching $cell }
}
# Data pins that inputs also reach: only the registers in their fan-in are
# excepted. The fan-in query also returns the top cell for the ports, and that
# would except the port paths too.
set_false_path -hold -from $launching -to $shared

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORTS
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0 $inputs
set_input_delay {*}$tester -max 4500 $inputs
set_output_delay {*}$tester -min 0 [all_outputs]
set_output_delay {*}$tester -max 4500 [all_outputs]
