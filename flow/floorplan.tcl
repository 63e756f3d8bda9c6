source flow/settings.tcl
source flow/setup.tcl

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_verilog build/synth/$design.v
link_design $design
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# SCAN FLOPS
# The flops are swapped before the core is sized, so the starting
# utilization counts the larger scan flops that will be placed.
source flow/scan_swap.tcl

# CORE SIZE
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, starting utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $utilization]
if {abs($utilization - 100.0 * $core_utilization) > $utilization_drift} {
  puts [format "floorplan: starting utilization %.2f%% is more than %.1f points from the outline's %.0f%%, record it" \
    $utilization $utilization_drift [expr {100.0 * $core_utilization}]]
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# MACROS
# Macros are found by their masters. Corners snap to 0.432 um in x and
# 2.16 um in y, common multiples of the site, the row and the M4/M5 tracks.
proc snap {value step} { expr {round($value / $step) * $step} }
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  lsort -dictionary $found
}
proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  list [microns [$cell getWidth]] [microns [$cell getHeight]]
}

# Descriptor table standing one output column in from the east edge, pins
# facing west to the slot manager and the release logic. The SRAM abstracts
# block M1 to M4 over the whole outline, so a pin turned to face north or south
# can only be reached through the blockage: every SRAM stands upright, with
# its pins on a side edge, on the M4 tracks. Only the output packer's inputs
# cross over it, on M6.
set descriptor [macros_of fakeram7_2048x39]
lassign [master_size fakeram7_2048x39] descriptor_width descriptor_height
set descriptor_x [expr {floor(($core_right - $output_column - $descriptor_width) / 0.432) * 0.432}]
set descriptor_y [expr {ceil($core_bottom / 2.16) * 2.16}]
place_macro -macro_name $descriptor -location [list $descriptor_x $descriptor_y] -orientation R0 -exact

# Four banks at the north edge in two facing pairs, pins into each pair channel.
set banks [macros_of fakeram_256x128]
lassign [master_size fakeram_256x128] bank_width bank_height
set bank_y [expr {floor(($core_top - $bank_height) / 2.16) * 2.16}]
set banks_left [expr {$descriptor_x - 2 * $macro_halo - 4 * $bank_width - 2 * $pair_channel - $pair_gap}]
set bank_x $banks_left
foreach bank $banks orientation {MY R0 MY R0} step [list $pair_channel $pair_gap $pair_channel 0] {
  place_macro -macro_name $bank -location [list [snap $bank_x 0.432] $bank_y] -orientation $orientation -exact
  set bank_x [expr {$bank_x + $bank_width + $step}]
}

# Lane strip depth from the lane receivers' cell area, for the fences below.
# A lane receiver is the module that holds the capture flops of its lane's
# data pins, found a few gates behind each pin.
proc capture_flop {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    set net [[$inst getFirstOutput] getNet]
  }
  error "no flop behind [$net getName]"
}
proc lane_receiver_cells {lane} {
  set prefix ""
  foreach bit [lsearch -all -inline [lmap port [$::block getBTerms] {$port getName}] lane${lane}_data*] {
    set name [[capture_flop [[$::block findBTerm $bit] getNet]] getName]
    if {$prefix eq ""} {
      set prefix $name
    } else {
      while {[string first $prefix $name] != 0} { set prefix [string range $prefix 0 end-1] }
    }
  }
  set prefix [string range $prefix 0 [string last . $prefix]]
  if {$prefix eq ""} { error "lane $lane: its capture flops share no module" }
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} { lappend found $inst }
  }
  return $found
}
set band_height [expr {$core_height / 4}]
set strip_depth $lane_fence_min
foreach lane {0 1 2 3} {
  set area 0.0
  foreach inst [lane_receiver_cells $lane] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set strip_depth [expr {max($strip_depth, $area / ($band_height * $lane_fence_density))}]
}
set strip_depth [expr {ceil($strip_depth / 0.432) * 0.432}]
set strip_right [expr {$core_left + $strip_depth}]

# Window RAM at mid-height against the first bank, pins facing west to the tracker.
set window [macros_of fakeram7_64x256]
lassign [master_size fakeram7_64x256] window_width window_height
set window_x [expr {floor(($banks_left - 2 * $macro_halo - $window_width) / 0.432) * 0.432}]
set window_y [snap [expr {$core_bottom + ($core_height - $window_height) / 2}] 2.16]
place_macro -macro_name $window -location [list $window_x $window_y] -orientation R0 -exact

# Free list standing on the south edge between the slot manager and the
# release logic, pins facing east.
set free_list [macros_of fakeram7_256x32]
lassign [master_size fakeram7_256x32] free_list_width free_list_height
set free_list_x [snap [expr {$core_left + $free_list_offset * $core_width - $free_list_width / 2}] 0.432]
set free_list_y [expr {ceil($core_bottom / 2.16) * 2.16}]
place_macro -macro_name $free_list -location [list $free_list_x $free_list_y] -orientation MY -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Room
if {$window_x - $window_keepout < $strip_right + $tracker_column} {
  error "window RAM leaves less than $tracker_column um to the tracker"
}

# KEEP-OUTS
# Rows stay clear of each macro by the halo (tapcell below). The window RAM's
# read pins also get a sparse area in front of them for their wiring, which
# stops short of the halo where the rows' end caps stand.
set keepout_right [expr {$window_x - $macro_halo - 0.5}]
create_blockage -region [list [expr {$keepout_right - $window_keepout}] $window_y $keepout_right [expr {$window_y + $window_height}]] \
  -max_density $window_keepout_density

# LANE FENCES
# Each lane's receiver sits in its own band of the west strip, lane 0 to the north.
foreach lane {0 1 2 3} {
  set band_top [expr {$core_top - $lane * $band_height}]
  set band_bottom [expr {$band_top - $band_height}]
  set region [odb::dbRegion_create $block lane${lane}_receiver]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($band_bottom * $dbu)}] \
    [expr {round($strip_right * $dbu)}] [expr {round($band_top * $dbu)}]
  set group [odb::dbGroup_create $region lane${lane}_receiver]
  foreach inst [lane_receiver_cells $lane] {
    $group addInst $inst
  }
}

# PINS
# Lane pins spread evenly over their band, with the clock near its middle.
foreach lane {0 1 2 3} {
  set order {}
  for {set bit 63} {$bit >= 32} {incr bit -1} { lappend order lane${lane}_data\[$bit\] }
  for {set bit 7} {$bit >= 4} {incr bit -1} { lappend order lane${lane}_ctrl\[$bit\] }
  lappend order lane${lane}_clk lane${lane}_rst_n lane${lane}_valid
  for {set bit 3} {$bit >= 0} {incr bit -1} { lappend order lane${lane}_ctrl\[$bit\] }
  for {set bit 31} {$bit >= 0} {incr bit -1} { lappend order lane${lane}_data\[$bit\] }
  set band_top [expr {$core_top - $lane * $band_height}]
  set pitch [expr {$band_height / [llength $order]}]
  set position [expr {$band_top - $pitch / 2}]
  foreach port $order {
    place_pin -pin_name $port -layer $pin_layer_horizontal -location [list 0 [snap $position 0.048]] -force_to_die_boundary
    set position [expr {$position - $pitch}]
  }
}

# Core clock and reset at the middle of the north edge.
set die_top [expr {$core_top + $core_margin}]
set middle [expr {$core_left + $core_width / 2}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [snap $middle 0.048] $die_top] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $pin_layer_vertical -location [list [snap [expr {$middle + 1.0}] 0.048] $die_top] -force_to_die_boundary

# Decoder port on the east edge, register port and half the scan pins at the
# north-west corner, the other half at the south-west corner.
set corner [expr {$pin_corner_share * $core_width}]
set_io_pin_constraint -pin_names [get_ports dec_*] -region right:$core_bottom-$core_top
set_io_pin_constraint -pin_names [get_ports mgmt_*] -region top:$corner-[expr {$middle - 2.0}]
set north_scan {scan_clk scan_mode scan_en}
set south_scan {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend north_scan scan_in\[$chain\] scan_out\[$chain\]
  lappend south_scan scan_in\[[expr {$chain + 8}]\] scan_out\[[expr {$chain + 8}]\]
}
set_io_pin_constraint -pin_names [get_ports $north_scan] -region top:$core_left-$corner
set_io_pin_constraint -pin_names [get_ports $south_scan] -region bottom:$core_left-$corner
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The legalizer refuses fixed cells under a placement blockage, so a tap that
# lands under the window keep-out moves to the keep-out's west edge. The row
# then has taps at most a keep-out width further apart, inside the 30 um rule.
set keepout_left [expr {round(($keepout_right - $window_keepout) * $dbu)}]
set keepout_right_dbu [expr {round($keepout_right * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set row_start [expr {round($core_left * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $keepout_left || [$box xMin] >= $keepout_right_dbu} continue
  if {[$box yMax] <= round($window_y * $dbu) || [$box yMin] >= round(($window_y + $window_height) * $dbu)} continue
  set x [expr {(($keepout_left - [$box dx] - $row_start) / $site_step) * $site_step + $row_start}]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
}

# POWER GRID
source flow/grid.tcl

# SAVE
write_db build/floorplan/$design.odb
write_def build/floorplan/$design.def
