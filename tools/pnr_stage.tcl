# Runs one stage script of flow/ under the router's own run checks.
set stage $::env(FLOW_STAGE)

# Before the clock tree, pulse widths, setup and rail contact say nothing
# yet, so only the checks that hold at this stage end the run. MPL-0036 only
# says that a turned macro is not snapped to the tracks, which the floorplan
# does itself. From the clock tree on, stages time the fast corner too, whose
# Liberty adds a non-unate arc group to some XOR cells that the slow corner
# lacks; STA-1122 only says that this group is passed by. STA-1556 says that
# a command naming no corner takes the slow one, which is what these stages want.
# CTS-9354 names the clock nets kept out of the tree build on purpose: the
# root wires and the lane capture branches. DRT-9890 says that the density
# rules of the technology LEF are left to the fill, which ASAP7 needs none of.
# ANT-9700 says that the ASAP7 LEF has no antenna rules to check. LPN-0006
# says that the timing model leaves out the crossing exceptions, so its
# arcs between clocks are tighter than the block's own constraints.
# Hold repair pads ends that already meet hold unless told not to; in the
# timing ECO it mends misses only. With nothing but a single miss planted, it
# added 2,175 buffers.
set eco_repair_options {setup {} hold -hold_missed_only}

switch -glob -- $stage {
  *detail_place.tcl { check_run -allow MPL-0036 {placement clocked} }
  *cts.tcl { check_run -allow {MPL-0036 STA-1122 STA-1556 CTS-9354} {placement clocked} }
  *route.tcl { check_run -allow {MPL-0036 STA-1122 STA-1556 DRT-9890 ANT-9700} {placement clocked routed antennas} }
  *eco_timing.tcl { check_run -allow {MPL-0036 STA-1122 STA-1556 DRT-9890 ANT-9700} {placement clocked routed antennas} }
  *eco_metal.tcl { check_run -allow {MPL-0036 STA-1122 STA-1556 DRT-9890 ANT-9700} {placement power_grid clocked routed route_violations antennas} }
  *eco_functional.tcl { check_run -allow {MPL-0036 STA-1122 STA-1556 DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas} }
  *eco_final.tcl { check_run -allow {MPL-0036 STA-1122 STA-1556 DRT-9890 ANT-9700} {placement power_grid clocked routed route_violations antennas} }
  *finish.tcl { check_run -allow {MPL-0036 STA-1122 STA-1556 DRT-9890 ANT-9700} {placement power_grid clocked routed route_violations antennas} }
  *views.tcl { check_run -allow {MPL-0036 STA-1122 STA-1556 LPN-0006} {} }
  default { check_run -allow MPL-0036 clocked }
}

source $stage
