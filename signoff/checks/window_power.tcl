source signoff/checks/timing_setup.tcl

# ACTIVITY
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
report_activity_annotation

# POWER
report_power -corner [lindex $corners 0]
report_power -corner [lindex $corners 0] -format json > $::env(POWER_JSON)
