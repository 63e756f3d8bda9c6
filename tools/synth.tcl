# LIBRARIES
set platform $::env(PLATFORM_DIR)
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
foreach macro $::env(MACROS) {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
read_liberty $libraries
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# DONT USE
# DFFHQx4 is the only flop with a Q output and has no scan twin. Clock gates
# stay barred because gatesyn takes no register enable into a gate where the
# clock reaches the registers through logic, and every register here is
# clocked through its domain's scan clock mux (SEQ-011: no enable can be
# taken). Register-level gates are written in the RTL instead.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# SETTINGS
# Registers keep the names, polarity and count of the RTL so that the
# netlist pairs register by register with the RTL in equivalence and sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(THREADS)

# DESIGN
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)
# The clock gates of the RTL's wrapper stay, also where an enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# BUILD
# High effort builds at medium too and keeps the better. On release 1.6's RTL
# it gave 82,653 cells and 23,216 um2 against 83,982 and 23,300 at medium,
# with the same estimated margin, which brings the starting utilization back
# under 54.5% in the frozen outline.
synthesize -effort high -stages $::env(STAGES)

# REPORTS
report_results
report_cell_usage -flat
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set standard [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
foreach vt {R L SL} {
  puts [format "vt %-3s %7d cells %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $standard}]]
}
puts "macros [dict get $counts other]"
if {[dict get $counts SL] > 0.25 * $standard} { error "SLVT above a quarter of the cells" }

write_netlist $::env(NETLIST)
