source flow/settings.tcl
source flow/setup.tcl
read_db build/floorplan/$design.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# GLOBAL PLACEMENT
# The lane FIFO read muxes join their fences before placement. Joined only
# after it, they were legalized against the fence's east edge at full density,
# and global routing overflowed along that edge.
source flow/lane_fences.tcl
join_lane_fences

# SPARE CELLS
source flow/spares.tcl

global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# DESIGN REPAIR
# Case analysis on scan_en keeps its net out of repair, so it is lifted for
# the repair to give the scan enable its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# CHECKS
source flow/checks.tcl

# SAVE
write_db build/place/${design}_global.odb
write_def build/place/${design}_global.def
