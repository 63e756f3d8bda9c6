# Hold buffers by the endpoint they pad: scan_in, scan link, crossing, data
# (a functional data pin fed from its own domain), reset and other, in shift
# mode, or with func_ in front where the functional mode binds. Runs in a stage session with both
# modes loaded.
set hold_block [ord::get_db_block]

proc hold_buffer {inst} {
  expr {[regexp {^hold\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

# Functional clock of every register.
set_mode func
set hold_domain [dict create]
foreach clock {lane0_clk lane1_clk lane2_clk lane3_clk mgmt_clk core_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set hold_domain [get_full_name $cell] $clock
  }
}

# The worst hold path through a buffer's output, in each mode, tells what it
# pads. Its slack with the buffers in place picks the mode that binds.
proc hold_path {inst scene} {
  set pin [get_pins [string map {\\ ""} [$inst getName]]/Y]
  lindex [find_timing_paths -through $pin -path_delay min -scenes $scene] 0
}

proc path_class {path} {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set pin [get_property $end lib_pin_name]
  set start_name [get_full_name $start]
  if {[get_property $end is_port]} { return other }
  set capture [get_full_name [get_property $end instance]]
  if {$pin eq "SI"} {
    return [expr {[string match scan_in* $start_name] ? "scan_in" : "scan_link"}]
  }
  if {$pin in {RESETN SETN}} { return reset }
  if {$pin eq "D" && [dict exists $::hold_domain $capture]} {
    if {![get_property $start is_port]} {
      set launch [get_full_name [get_property $start instance]]
      if {[dict exists $::hold_domain $launch] && [dict get $::hold_domain $launch] ne [dict get $::hold_domain $capture]} {
        return crossing
      }
    }
    return data
  }
  return other
}

set hold_classes {scan_in scan_link crossing data reset other}
lappend hold_classes {*}[lmap class $hold_classes { string cat func_ $class }]
set hold_count [dict create]
set hold_area [dict create]
set hold_masters [dict create]
foreach class $hold_classes {
  dict set hold_count $class 0
  dict set hold_area $class 0.0
  dict set hold_masters $class {}
}
set hold_dbu [$hold_block getDbUnitsPerMicron]
foreach inst [$hold_block getInsts] {
  if {![hold_buffer $inst]} continue
  set func_path [hold_path $inst fast]
  set shift_path [hold_path $inst shift_fast]
  if {$func_path eq "" && $shift_path eq ""} {
    set class func_other
  } elseif {$shift_path eq "" || ($func_path ne "" && [get_property $func_path slack] <= [get_property $shift_path slack])} {
    set class func_[path_class $func_path]
  } else {
    set class [path_class $shift_path]
  }
  set master [$inst getMaster]
  dict incr hold_count $class
  dict set hold_area $class [expr {[dict get $hold_area $class] + [$master getWidth] * [$master getHeight] / double($hold_dbu * $hold_dbu)}]
  dict lappend hold_masters $class [$master getName]
}

foreach class $hold_classes {
  set masters [dict create]
  foreach name [dict get $hold_masters $class] { dict incr masters $name }
  puts [format "hold class %-15s %6d buffers %8.1f um2  %s" $class [dict get $hold_count $class] \
    [dict get $hold_area $class] [lsort -stride 2 -index 0 $masters]]
}
