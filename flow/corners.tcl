# TIMING CORNERS
# Setup is judged at SS 0.63 V 100 C and hold at FF 0.77 V 0 C. A stage that
# sets corners to one of them loads that corner alone. The SRAMs
# have one view, which serves both corners. The timer takes a library name
# only once, so the fast corner reads a copy of each view renamed.
file mkdir build/libs
foreach macro $macro_masters {
  set view [open $platform/lib/NLDM/$macro.lib]
  set text [read $view]
  close $view
  regsub {^library\s*\(\s*\w+\s*\)} $text "library(${macro}_fast)" text
  set copy [open build/libs/${macro}_fast.lib w]
  puts -nonewline $copy $text
  close $copy
}

if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
set corner_libraries [dict create]
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt $vt_flavours {
    set flavour [dict get {R RVT L LVT SL SLVT} $vt]
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
    lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_211120.lib.gz
    }
  }
  foreach macro $macro_masters {
    lappend files [dict get [list slow $platform/lib/NLDM/$macro.lib fast build/libs/${macro}_fast.lib] $corner]
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
  dict set corner_libraries $corner $files
}

