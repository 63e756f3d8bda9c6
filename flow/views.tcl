source flow/settings.tcl
set corners [list $::env(CORNER)]
source flow/corners.tcl
read_db build/final/$design.odb

# CONSTRAINTS
# A timing model would count the driving cell of the clock port into every
# arc, so the views are made from a copy of the SDC without driving cells.
set source [open constraints/func.sdc]
set copy [open build/views/func_without_drivers.sdc w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc build/views/func_without_drivers.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corners build/final/${design}_$corners.spef

# VIEWS
write_timing_model -corner $corners -library_name ${design}_$corners build/views/${design}_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/views/$design.lef
}
