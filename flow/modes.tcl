# FUNCTIONAL MODE
# Port budgets count from the built trees.
set ::clock_tree_built 1
set_mode func
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# SCAN SHIFT
# Shift mode is timed at every corner as well, so that repair also closes
# hold and removal where all domains run on scan_clk. Commands go back to
# the functional mode afterwards.
set_mode shift
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set_mode func
