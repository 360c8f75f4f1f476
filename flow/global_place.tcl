source flow/common.tcl

load_stage $build/2_4_grid.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M2-$::env(TOP_ROUTING_LAYER)

# GLOBAL PLACEMENT
# A level may stop the placer at a higher overflow than its default of 0.1 and leave the
# rest to legalization (PLACE_OVERFLOW). The region script places again with the same
# settings.
proc place_globally {args} {
  set overflow {}
  if {[info exists ::env(PLACE_OVERFLOW)] && $::env(PLACE_OVERFLOW) ne ""} {
    set overflow [list -overflow $::env(PLACE_OVERFLOW)]
  }
  global_placement {*}$args -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1 {*}$overflow
}
place_globally

# REGIONS
if {$::env(PLACE_REGIONS) ne ""} {
  source $::env(PLACE_REGIONS)
}

write_db $build/3_1_global.odb
