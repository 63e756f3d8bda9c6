source flow/settings.tcl
source flow/corners.tcl
read_db build/final/$design.odb
foreach corner $corners {
  read_spef -corner $corner build/final/${design}_$corner.spef
}

# The port budgets count from the mean clock arrival at the registers, which
# the committed SDC finds on the layout. The written SDC names the register
# that it chose at both corners, so it needs no helper script. Its driving
# cells and derated SRAMs name no library, so that each corner, and the
# chip's own copies of the views, take their own.
proc write_mode_sdc {mode file} {
  write_sdc -mode $mode -digits 4 $file.tmp
  set source [open $file.tmp]
  set copy [open $file w]
  set written {}
  while {[gets $source line] >= 0} {
    if {[string match set_driving_cell* $line]} {
      regsub { -library \S+} $line {} line
    }
    regsub {get_lib_cells \{[^/ ]+/(\S+)\}} $line {get_lib_cells {*/\1}} line
    if {[string match set_timing_derate* $line] && [dict exists $written $line]} continue
    dict set written $line 1
    puts $copy $line
  }
  close $source
  close $copy
  file delete $file.tmp
}

# FUNCTIONAL MODE
set ::clock_tree_built 1
set_mode func
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
write_mode_sdc func build/views/${design}_func.sdc

# SCAN SHIFT
set_mode shift
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
  read_spef -corner shift_$corner build/final/${design}_$corner.spef
}
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
write_mode_sdc shift build/views/${design}_shift.sdc
