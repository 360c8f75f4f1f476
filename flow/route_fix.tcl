source flow/common.tcl
source flow/route_common.tcl

load_corners $build/5_2_route.odb
set block [ord::get_db_block]

# The fillers went in ahead of the router with their supply pins free.
global_connect
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# NETS AT THE MARKERS
# The router's last iterations can leave a few markers that no further pass clears. The
# signal nets at them lose their wires and are routed again around the rest.
set text ""
if {[file exists $build/5_2_route_drc.rpt]} {
  set file [open $build/5_2_route_drc.rpt]
  set text [read $file]
  close $file
} else {
  set file [open $build/5_2_route.rpt]
  set report [read $file]
  close $file
  if {![regexp {detailed route violations 0\y} $report]} {
    utl::error FLW 24 "no routing report beside 5_2_route.odb, but violations remain"
  }
}
# A marker against a macro's obstruction lies at the macro's own pin, which no other
# route can move, so it is only counted.
set names {}
set at_macros 0
foreach {line sources} [regexp -all -inline -line {srcs:(.*)$} $text] {
  if {[regexp {inst:} $sources]} {
    incr at_macros
    continue
  }
  foreach source $sources {
    if {[regexp {^(obs|pin):} $source]} continue
    regsub {^net:} $source {} source
    lappend names $source
  }
}
set markers [llength [regexp -all -inline -line {srcs:} $text]]
# The report drops the escapes of the database's names.
set by_name {}
foreach net [$block getNets] {
  dict set by_name [string map {\\ ""} [$net getName]] $net
}
set nets {}
foreach name [lsort -unique $names] {
  set net NULL
  if {[dict exists $by_name $name]} {
    set net [dict get $by_name $name]
  }
  if {$net eq "NULL"} {
    utl::error FLW 20 "the routing report names $name, which is no net"
  }
  if {![$net isSpecial]} {
    lappend nets $net
  }
}
if {$markers > $at_macros && ![llength $nets]} {
  utl::error FLW 21 "$markers markers, but none is on a signal net"
}

# ROUTE AGAIN
# With ROUTE_FIX at 0 the routed database is kept and its markers are only counted. The
# router takes the whole design again from its first pass, however few nets lost their
# wires: on the shard that pass alone took 10 minutes and left 499 markers (run S10).
set violations [expr {$markers - $at_macros}]
if {!$::env(ROUTE_FIX)} {
  set nets {}
}
if {[llength $nets]} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  utl::teeStringBegin
  detailed_route -droute_end_iter 16 -output_drc $build/5_3_fix_drc.rpt -verbose 1
  set log [utl::teeStringEnd]
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {![llength $counts]} {
    utl::error FLW 22 "detailed_route printed no violation count"
  }
  set violations [lindex $counts end]
}
if {![design_is_routed]} {
  utl::error FLW 23 "some nets are not routed"
}
write_db $build/5_3_fix.odb

# REPORT
extract $build/5_3_fix.spef
set ::clock_tree_built 1
read_constraints
write_route_report 5_3_fix [dict create "markers before" $markers "markers at macro pins" $at_macros \
  "nets routed again" [llength $nets] "detailed route violations" [expr {$violations + $at_macros}]]
