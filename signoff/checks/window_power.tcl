source signoff/checks/timing_setup.tcl

# ACTIVITY
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
report_activity_annotation

# POWER
report_power -corner [lindex $corners 0]
report_power -corner [lindex $corners 0] -digits 4 -format json > $::env(POWER_JSON)

# POWER BY CELL
# Every placed cell but fill, taps and decaps, with four digits so that
# thousands of small cells add up to the total.
if {![info exists ::env(POWER_CELLS)]} return
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE BLOCK}} continue
  if {[string match {FILLER*} [$inst getName]] || [string match {DECAP*} [$inst getName]]} continue
  lappend cells [$inst getName]
}
report_power -corner [lindex $corners 0] -digits 4 -instances [get_cells $cells] -format json > $::env(POWER_CELLS)

# CLOCK NETWORK
# Each domain is walked from its clock port through buffers, inverters and
# its clock mux. A cell behind a clock gate is below the gates. The scan
# clock is walked last and stops at the muxes, which belong to the domains.
if {![info exists ::env(POWER_GROUPS)]} return
set role [dict create]
proc walk_clock {domain start_net} {
  set queue [list [list $start_net above]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $::role $name]} continue
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict set ::role $name [list sram $domain $level]
      } elseif {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        dict set ::role $name [list gate $domain $level]
        lappend queue [list [[$inst findITerm GCLK] getNet] below]
      } elseif {[$master isSequential]} {
        dict set ::role $name [list register $domain $level]
      } else {
        dict set ::role $name [list tree $domain $level]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $level]
          }
        }
      }
    }
  }
}
foreach {domain port} {core core_clk mgmt mgmt_clk lane0 lane0_clk lane1 lane1_clk lane2 lane2_clk lane3 lane3_clk
    scan scan_clk} {
  walk_clock $domain [[$block findBTerm $port] getNet]
}

# GROUPS
# One line a cell: name, group, threshold flavour, clock domain of a
# register and whether its clock passes a gate.
set groups [open $::env(POWER_GROUPS) w]
foreach name $cells {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set flavour [expr {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] ? $vt : "macro"}]
  set domain -
  set level -
  if {[dict exists $role $name]} {
    lassign [dict get $role $name] kind domain level
    switch $kind {
      tree     { set group "clock $domain [expr {$level eq "above" ? "above gates" : "below gates"}]" }
      gate     { set group "clock $domain gates" }
      sram     { set group sram }
      register { set group "registers" }
    }
  } elseif {[[$inst getMaster] isBlock]} {
    set group sram
  } elseif {[string match spare_* $name]} {
    set group "spare cells"
  } elseif {[[$inst getMaster] isSequential]} {
    set group registers
  } elseif {[regexp {^hold\d+$} $name]} {
    set group "hold buffers"
  } else {
    set group logic
  }
  puts $groups [join [list $name $group $flavour $domain $level] \t]
}
close $groups
puts "window_power: [llength $cells] cells grouped, [dict size $role] on clock networks"
