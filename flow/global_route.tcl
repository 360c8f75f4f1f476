source flow/common.tcl
source flow/route_common.tcl

# A level that corrects its tree at global route (flow/jhelum_flc_balance.tcl) hands
# this stage its own database.
set grt_input 4_1_cts
if {[info exists ::env(GRT_INPUT)] && $::env(GRT_INPUT) ne ""} {
  set grt_input $::env(GRT_INPUT)
}
load_corners $build/$grt_input.odb
set_dont_use $::env(DONT_USE)

source flow/global_route_setup.tcl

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
# Up to 60 rounds of rip-up and reroute: T12's first route left one M4 cell by the AHB
# pins one track over after 30 (run T12). A level that ends with no overflow in fewer
# rounds routes the same.
route -congestion_iterations 60 -congestion_report_file $build/5_1_grt_congestion.rpt -verbose
if {$overflow eq "unknown"} {
  utl::error FLW 10 "global_route printed no congestion report"
}
if {[llength $trunks]} {
  utl::info FLW 12 "[llength $trunks] clock trunk nets at twice the spacing, guides: [trunk_guides $trunks]"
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

# ELECTRICAL REPAIR AFTER TIMING REPAIR
# Timing repair and its incremental route can leave a net over its slew or capacitance
# limit, which the ECO stage would then mend at the cost of a detailed route over the
# whole level. In T12 the scan input net from wire16782 across the spine to wire16480
# came out of the incremental route mostly on M2 and M3, at 365.2 ps against 320 ps
# (run T12); T9's one slew miss after extraction, at wire15128/A, was of the same kind.
# Repair runs again while a miss is left, at most GRT_REPAIR_PASSES times (none on a
# level that leaves the setting out).
set repair_passes 0
if {[info exists ::env(GRT_REPAIR_PASSES)] && $::env(GRT_REPAIR_PASSES) ne ""} {
  set repair_passes $::env(GRT_REPAIR_PASSES)
}
for {set pass 1} {$pass <= $repair_passes} {incr pass} {
  estimate_parasitics -global_routing
  set slew_misses [sta::max_slew_violation_count]
  set capacitance_misses [sta::max_capacitance_violation_count]
  if {!$slew_misses && !$capacitance_misses} break
  utl::info FLW 13 "$slew_misses slew and $capacitance_misses capacitance misses after timing\
    repair; electrical repair, pass $pass"
  repair_design
  route -start_incremental
  detailed_placement
  route -end_incremental
  check_placement -verbose
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so repair finds nothing here today.
repair_antennas -iterations 5 -ratio_margin 30
set antennas [check_antennas -report_file $build/5_1_grt_antennas.rpt]

# CHECKS
estimate_parasitics -global_routing
write_route_report 5_1_grt [dict create "global route overflow" $overflow "antenna violations" $antennas \
  "slew misses" [sta::max_slew_violation_count] \
  "capacitance misses" [sta::max_capacitance_violation_count]]
check_constraints
write_db $build/5_1_grt.odb
