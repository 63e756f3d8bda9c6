# Sixteen chains that never cross a clock domain: one for each lane, one for
# the register port and eleven for the core, each ordered by location until
# the clock trees are built and it is stitched again (scan_restitch.tcl). SDFH has
# only QN, so every stage passes on the complement: a bit shifted in at a chain
# of n flops leaves at scan_out inverted n times.
set block [ord::get_db_block]

source flow/scan_domains.tcl

# ORDER
# A chain runs down one half of its area and back up the other, so both of
# its ends lie on the edge that holds its pins.
proc chain_order {flops edge} {
  set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[$flop getLocation] }]]
  set half [expr {[llength $by_x] / 2}]
  set away [expr {$edge eq "north" ? "-decreasing" : "-increasing"}]
  set back [expr {$edge eq "north" ? "-increasing" : "-decreasing"}]
  set order [lsort -integer $away -index 2 [lrange $by_x 0 $half-1]]
  lappend order {*}[lsort -integer $back -index 2 [lrange $by_x $half end]]
  lmap entry $order { lindex $entry 0 }
}

# CHAINS
# North pins serve lanes 0 and 1, the register port and the northern core;
# south pins serve lanes 2 and 3 and the southern core.
set north_chains {}
set south_chains {}
lappend north_chains [dict get $chain_flops lane0_clk] [dict get $chain_flops lane1_clk] [dict get $chain_flops mgmt_clk]
lappend south_chains [dict get $chain_flops lane2_clk] [dict get $chain_flops lane3_clk]
set core [lsort -integer -decreasing -index 1 [lmap flop [dict get $chain_flops core_clk] {
  list $flop [lindex [$flop getLocation] 1]
}]]
set core [lmap entry $core { lindex $entry 0 }]
set north_core [expr {[llength $core] * 5 / 11}]
foreach {part count chains} [list [lrange $core 0 $north_core-1] 5 north_chains [lrange $core $north_core end] 6 south_chains] {
  set by_x [lmap entry [lsort -integer -index 1 [lmap flop $part { list $flop [lindex [$flop getLocation] 0] }]] { lindex $entry 0 }]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * [llength $by_x] / $count}]
    set last [expr {($strip + 1) * [llength $by_x] / $count - 1}]
    lappend $chains [lrange $by_x $first $last]
  }
}

# CONNECTIONS
# The first flop takes the scan input and each QN feeds the next flop's SI.
# The last QN reaches the scan output through an AND with scan_mode, so the
# output stays low outside scan mode; it replaces the RTL's constant, whose
# driver is removed.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"} }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net [lindex [lsearch -all -inline -not $inputs NULL] 0]
    if {$net eq ""} { set net NULL }
  }
}

# A flop whose output nothing reads gets a new net for its link.
set scan_links 0
proc connect_chain {flops index} {
  set previous [[$::block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block "scan_link_[incr ::scan_links]"]
      $output connect $previous
    }
  }
  set port [$::block findBTerm "scan_out\[$index\]"]
  set constant [$port getNet]
  $port disconnect
  remove_dead_driver $constant
  set gate [odb::dbInst_create $::block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$index]
  $gate setLocation {*}[[lindex $flops end] getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$::block findBTerm scan_mode] getNet]
  set output [odb::dbNet_create $::block "scan_out\[$index\]"]
  [$gate findITerm Y] connect $output
  $port connect $output
}

foreach chains [list $north_chains $south_chains] first_pin {0 8} edge {north south} {
  set placed {}
  foreach flops $chains {
    set flops [keep_ends_clear [chain_order $flops $edge]]
    lappend placed [list $flops [lindex [[lindex $flops 0] getLocation] 0]]
  }
  set index $first_pin
  foreach entry [lsort -integer -index 1 $placed] {
    connect_chain [lindex $entry 0] $index
    puts "scan: chain $index, [llength [lindex $entry 0]] flops"
    incr index
  }
}
global_connect
