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
set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == D"]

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
