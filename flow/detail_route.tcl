source flow/common.tcl
source flow/route_common.tcl

load_corners $build/5_1_grt.odb
if {![grt::have_routes]} {
  utl::error FLW 11 "5_1_grt.odb holds no global route"
}

# FILL
# Decaps and fillers go in ahead of the router, which then keeps its vias clear of the
# decaps' M1 shapes. Added after routing, decaps can break the spacing to those vias.
# Fillers close the gaps too narrow for a decap, so that every row is full.
filler_placement -prefix FILL_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
check_placement -verbose

# DETAILED ROUTE
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set arguments [list -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $build/5_2_route_drc.rpt -verbose 1]

# The last count that the router prints is the one left in the database.
proc route {arguments} {
  utl::teeStringBegin
  detailed_route {*}$arguments
  set log [utl::teeStringEnd]
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {![llength $counts]} {
    utl::error FLW 12 "detailed_route printed no violation count"
  }
  return [lindex $counts end]
}
set violations [route $arguments]

# ANTENNAS
# Each repair needs another pass of the router. The kit has no antenna rules, so none is
# expected.
set antennas [check_antennas]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 30
  set violations [route $arguments]
  set antennas [check_antennas]
}
check_antennas -report_file $build/5_2_route_antennas.rpt

if {![design_is_routed]} {
  utl::error FLW 13 "some nets are not routed"
}
if {$violations > 0} {
  utl::warn FLW 14 "$violations routing violations remain, listed in $build/5_2_route_drc.rpt"
}

# The database is written before extraction, which drops the router's patches.
write_db $build/5_2_route.odb

# TIMING ON EXTRACTED PARASITICS
extract $build/5_2_route.spef
set ::clock_tree_built 1
read_constraints
write_route_report 5_2_route [dict create "detailed route violations" $violations "antenna violations" $antennas]
