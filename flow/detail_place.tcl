source flow/common.tcl

load_stage $build/3_2_stitch.odb
set_dont_use $::env(DONT_USE)
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M2-$::env(TOP_ROUTING_LAYER)

# TIES
repair_tie_fanout -separation 2 [lindex $::env(TIELO) 0]/[lindex $::env(TIELO) 1]
repair_tie_fanout -separation 2 [lindex $::env(TIEHI) 0]/[lindex $::env(TIEHI) 1]

# PORT BUFFERS AND ELECTRICAL REPAIR
# The fanout limit makes repair build trees, not chains, on scan_en and the reset.
set_max_fanout $::env(MAX_FANOUT) [current_design]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
estimate_parasitics -placement
write_stage_report 3_place
check_constraints
check_supplies
write_db $build/3_3_place.odb
