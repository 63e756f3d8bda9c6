# Every plain flop becomes the scan flop of the same drive and threshold. The
# scan enable goes to scan_en, and each scan input to the flop's own output
# until the chains are stitched after global placement. SDFH, like DFFHQN,
# has only QN, so the function is unchanged and each chain stage inverts.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach term {D CLK QN} {
    [$scan_inst findITerm $term] connect [dict get $nets $term]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  if {$group ne "NULL"} { $group addInst $scan_inst }
  incr swapped
}
puts "scan: $swapped flops swapped"
