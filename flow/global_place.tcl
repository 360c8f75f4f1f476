source flow/common.tcl

load_stage $build/2_4_grid.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M2-$::env(TOP_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# REGIONS
if {$::env(PLACE_REGIONS) ne ""} {
  source $::env(PLACE_REGIONS)
}

write_db $build/3_1_global.odb
