source flow/settings.tcl
set corners [list $::env(CORNER)]
source flow/corners.tcl
read_db build/final/$design.odb
read_spef -corner $corners build/final/${design}_$corners.spef

# CONSTRAINTS
# A timing model counts the driving cell of each input, the clock ports
# included, into every arc, and the parent adds its own driver again. The
# views are therefore made from a copy of the SDC without driving cells.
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

# VIEWS
# Only this corner is loaded, so the model takes none of the other corner's
# delays.
write_timing_model -corner $corners -library_name ${design}_$corners build/views/${design}_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/views/$design.lef
}
