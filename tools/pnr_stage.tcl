# Runs one stage script of flow/ under the router's own run checks.
set stage $::env(FLOW_STAGE)

# Before the clock tree, pulse widths, setup and rail contact say nothing
# yet, so only the checks that hold at this stage end the run. MPL-0036 only
# says that a turned macro is not snapped to the tracks, which the floorplan
# does itself.
switch -glob -- $stage {
  *detail_place.tcl { check_run -allow MPL-0036 {placement clocked} }
  default { check_run -allow MPL-0036 clocked }
}

source $stage
