# DOMAINS
set domain [dict create]
set chain_flops [dict create]
foreach clock {lane0_clk lane1_clk lane2_clk lane3_clk mgmt_clk core_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    dict set domain [$inst getName] $clock
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict lappend chain_flops $clock $inst }
  }
}

# A synchronizer's first stage takes its data from another domain, at most a
# few buffers or inverters away. It must not end a chain.
proc first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[dict exists $::domain [$inst getName]]} {
      return [expr {[dict get $::domain [$inst getName]] ne [dict get $::domain [$flop getName]]}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return 0
}

proc keep_ends_clear {flops} {
  for {set index [expr {[llength $flops] - 1}]} {[first_stage [lindex $flops $index]]} {incr index -1} {}
  set flops [linsert [lreplace $flops $index $index] end [lindex $flops $index]]
  for {set index 0} {[first_stage [lindex $flops $index]]} {incr index} {}
  linsert [lreplace $flops $index $index] 0 [lindex $flops $index]
}
