source flow/settings.tcl
source flow/corners.tcl
read_db build/metal/$design.odb
source flow/modes.tcl
source $platform/setRC.tcl
file mkdir build/func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START
# A functional ECO starts from the layout of the last release, release 1.4's,
# rebuilt by the flow, and must find it byte for byte.
set record [open runs/eco_metal.sha256]
set wanted [lindex [gets $record] 0]
close $record
set found [lindex [exec sha256sum build/metal/$design.def] 0]
if {$found ne $wanted} {
  error "functional ECO: the rebuilt start build/metal/$design.def ($found) is not release 1.4's layout ($wanted); the change applies to that layout alone"
}
puts "functional ECO: start build/metal/$design.def is release 1.4's layout $wanted"

# START CELLS
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source flow/eco_edit.tcl

# CHANGES
global_route -start_incremental
foreach change [lsort [glob eco/g8_*.tcl]] {
  puts "functional ECO: change list $change"
  source $change
}

# PLACEMENT
# Every start cell keeps its master and place. Only the fillers that the new
# cells cover are gone.
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "functional ECO: $name moved or changed its master"
  }
}
set removed {}
dict for {name cell} $start_cells {
  if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}
if {[lsort $removed] ne [lsort $displaced]} {
  error "functional ECO: cells other than the covered fillers were removed"
}
set list [open build/func/displaced_fillers.txt w]
puts $list [join [lsort $removed] \n]
close $list
puts "functional ECO: $added cells added, [llength $removed] fillers removed"
global_connect

# WIRES
# Only the touched nets lose their wires and are routed again.
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "functional ECO: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file build/func/congestion.rpt
detailed_route -output_drc build/func/drc.rpt -droute_end_iter 64 -droute_time_limit 1800 -verbose 1

write_db build/func/$design.odb
write_def build/func/$design.def
