# CORE CLOCK
create_clock -name core_clk -period 1176 [get_ports core_clk]
# Setup uncertainty is 3% of the period, rounded up to a tenth of a ps.
set_clock_uncertainty -setup 35.3 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# LANE CLOCKS
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 2560 [get_ports lane${lane}_clk]
  set_clock_uncertainty -setup [expr {0.03 * 2560}] [get_clocks lane${lane}_clk]
  set_clock_uncertainty -hold 10 [get_clocks lane${lane}_clk]
}

# MANAGEMENT CLOCK
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup [expr {0.03 * 10000}] [get_clocks mgmt_clk]
set_clock_uncertainty -hold 10 [get_clocks mgmt_clk]

# MODE
# Functional mode: every clock mux passes its functional clock.
set_case_analysis 0 [get_ports scan_mode]
# The tester holds scan_clk low outside scan shift.
set_case_analysis 0 [get_ports scan_clk]
# Functional mode: the scan flops take their functional data input.
set_case_analysis 0 [get_ports scan_en]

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

# LANE INPUTS
# Lane data is timed at the pins against its own forwarded clock.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list lane${lane}_valid lane${lane}_data* lane${lane}_ctrl*]]
  set_input_delay -clock lane${lane}_clk -min 300 $lane_inputs
  set_input_delay -clock lane${lane}_clk -max 1280 $lane_inputs
}

# DECODER PORT
source /opt/signoff/sdc.tcl
set decoder [at_mean_arrival core_clk]
set_input_delay {*}$decoder -min 0 [get_ports dec_ready]
set_input_delay {*}$decoder -max 590 [get_ports dec_ready]
set decoder_outputs [get_ports dec_* -filter "direction == output"]
set_output_delay {*}$decoder -min 0 $decoder_outputs
set_output_delay {*}$decoder -max 470 $decoder_outputs

# REGISTER PORT
set register_port [at_mean_arrival mgmt_clk]
set register_inputs [get_ports {mgmt_req mgmt_we mgmt_addr* mgmt_wdata*}]
set_input_delay {*}$register_port -min 0 $register_inputs
set_input_delay {*}$register_port -max 4500 $register_inputs
set register_outputs [get_ports {mgmt_ack mgmt_rdata*}]
set_output_delay {*}$register_port -min 0 $register_outputs
set_output_delay {*}$register_port -max 4500 $register_outputs

# SCAN PORTS
# The tester holds the scan inputs low outside scan shift. Scan outputs carry
# no functional data here: the layout gates each one with scan_mode, so they
# are constant in this mode and need no budget.
set_case_analysis 0 [get_ports scan_in*]

# RESETS
# Each reset is asserted asynchronously and reaches only reset synchronizers.
# The bound keeps its release within one period of the domain it resets.
set_max_delay -ignore_clock_latency 1176 -from [get_ports core_rst_n]
# Reset synchronizer input: no hold relation exists to an asynchronous assertion.
set_false_path -hold -from [get_ports core_rst_n]
foreach lane {0 1 2 3} {
  # Lane reset into its synchronizer, bounded by one lane period.
  set_max_delay -ignore_clock_latency 2560 -from [get_ports lane${lane}_rst_n]
  # Reset synchronizer input: no hold relation exists to an asynchronous assertion.
  set_false_path -hold -from [get_ports lane${lane}_rst_n]
}
# Management reset into its synchronizer, bounded by one management period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports mgmt_rst_n]
# Reset synchronizer input: no hold relation exists to an asynchronous assertion.
set_false_path -hold -from [get_ports mgmt_rst_n]

# LANE TO CORE CROSSINGS
foreach lane {0 1 2 3} {
  # Gray write pointer, overflow toggle and FIFO words read behind the synchronized
  # pointer. The pointer bits must land within one core period of each other.
  set_max_delay -ignore_clock_latency 1176 -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
  # Asynchronous clocks: hold is met by the synchronizers, not by the timer.
  set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
  # Gray read pointer and the reset releases that hold the write side, bounded by
  # one core period for the same reason.
  set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
  # Asynchronous clocks: hold is met by the synchronizers, not by the timer.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
}

# REGISTER PORT CROSSINGS
# Request level and the held fields of the four-phase handshake. The fields change
# only when an access starts, so they are settled when the synchronized request is seen.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# Asynchronous clocks: hold is met by the handshake, not by the timer.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# Acknowledge level and held read data back to the management side.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
# Asynchronous clocks: hold is met by the handshake, not by the timer.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
