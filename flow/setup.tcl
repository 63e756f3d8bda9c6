# TIMING LIBRARIES
# Slow corner only: placement and repair aim at SS, 0.63 V, 100 C.
foreach vt $vt_flavours {
  set flavour [dict get {R RVT L LVT SL SLVT} $vt]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
