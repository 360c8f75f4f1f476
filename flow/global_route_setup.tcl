# Wire values, layers and rules of global routing, for the global route stage and for
# a level's own route before it.

# WIRE RC
# The routed estimates take their layer values from the kit's extraction rules and the
# extracted shard. The platform's values put M2 resistance 55% above extraction and M6
# capacitance 9% below it.
source flow/layer_rc.tcl

# LAYERS
# The clock tree's inner nets stay on M4 and above, where the tree was estimated. Nets
# into flops and clock gates take the signal layers.
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# The lower layers keep more spare tracks, because cell pins and the supply vias crowd
# them. Layers above the level's top are left out.
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# CLOCK TRUNKS
# A level may give the clock nets named in CLOCK_TRUNK_NETS twice the spacing of each
# layer, which lowers their coupling. In T9 the west arm of the clk trunk took M4 to M2
# through the crowded west spine (59.4 ps of wire against 25.9 ps for the east arm on
# M6). Holding only these nets to M5 and up cannot be said to the router, and all clock
# nets held there left overflow that 60 rounds did not clear (run T11). Twice the width
# as well (T11) left "Rect Only" markers that the detailed router cleared slowly (159
# after its third iteration, none in T9), since the kit's standard vias do not cover a
# wire of twice the width where it ends or turns, so the rule keeps the width.
proc trunk_guides {nets} {
  set lengths {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
  }
  return [join [lmap {layer length} [lsort -stride 2 $lengths] {
    format "%s %.0f um" $layer [ord::dbu_to_microns $length]
  }] ", "]
}
set trunks {}
if {[info exists ::env(CLOCK_TRUNK_NETS)] && $::env(CLOCK_TRUNK_NETS) ne ""} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach pattern $::env(CLOCK_TRUNK_NETS) {
      if {[string match $pattern [$net getName]]} {
        lappend trunks $net
        break
      }
    }
  }
  if {![llength $trunks]} {
    utl::error FLW 11 "no clock net matches CLOCK_TRUNK_NETS"
  }
  set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    create_ndr -name clock_trunk -spacing *2
    set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
  }
  foreach net $trunks {
    $net setNonDefaultRule $rule
  }
}
