source flow/common.tcl
source flow/route_common.tcl

load_corners $build/4_1_cts.odb
set_dont_use $::env(DONT_USE)

# WIRE RC
# The routed estimates take their layer values from the kit's extraction rules and the
# extracted shard. The platform's values put M2 resistance 55% above extraction and M6
# capacitance 9% below it.
source flow/layer_rc.tcl

# LAYERS
# The clock tree's inner nets stay on M4 and above, or from the level's CLOCK_BOTTOM_LAYER
# up. Nets into flops and clock gates take the signal layers.
set top_layer $::env(TOP_ROUTING_LAYER)
set clock_bottom M4
if {[info exists ::env(CLOCK_BOTTOM_LAYER)] && $::env(CLOCK_BOTTOM_LAYER) ne ""} {
  set clock_bottom $::env(CLOCK_BOTTOM_LAYER)
}
set_routing_layers -signal M2-$top_layer -clock $clock_bottom-$top_layer

# The lower layers keep more spare tracks, because cell pins and the supply vias crowd
# them. Layers above the level's top are left out.
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Every global route records its overflow, and the last one is reported.
set overflow unknown
proc route {args} {
  utl::teeStringBegin
  global_route {*}$args
  set log [utl::teeStringEnd]
  foreach {line total} [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $log] {
    set ::overflow $total
  }
}

# GLOBAL ROUTE
route -congestion_iterations 30 -congestion_report_file $build/5_1_grt_congestion.rpt -verbose
if {$overflow eq "unknown"} {
  utl::error FLW 10 "global_route printed no congestion report"
}

# CONSTRAINTS ON ROUTED ESTIMATES
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_constraints

# ELECTRICAL REPAIR
set_placement_padding -global -left 1 -right 1
repair_design
route -start_incremental
detailed_placement
route -end_incremental

# TIMING REPAIR
# Hold is repaired against both corners, and the SRAM inputs take most of the buffers.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
route -start_incremental
detailed_placement
route -end_incremental
check_placement -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so repair finds nothing here today.
repair_antennas -iterations 5 -ratio_margin 30
set antennas [check_antennas -report_file $build/5_1_grt_antennas.rpt]

# CHECKS
estimate_parasitics -global_routing
write_route_report 5_1_grt [dict create "global route overflow" $overflow "antenna violations" $antennas]
check_constraints
write_db $build/5_1_grt.odb
