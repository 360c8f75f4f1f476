source flow/common.tcl

foreach name {SHARD_CLOCK_LATENCY CLOCK_GROUPS CLOCK_TRUNK_BUFFER CLOCK_SHARD_BUFFER CLOCK_DELAY_BUFFER \
  CLOCK_TRUNK_STEP FAST_MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 10 "$name is not set"
  }
}

# SLOW AND FAST VIEWS
load_corners $build/3_3_place.odb
read_constraints
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M2-$::env(TOP_ROUTING_LAYER)

# CLOCK WIRES
set_wire_rc -clock -layer M5

# PLACED BUFFERS
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc clock_buffer {name master x y input {output {}}} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 11 "no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$cell getWidth] / 2}] \
    [expr {[ord::microns_to_dbu $y] - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  if {$output eq {}} {
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Buffers from one point to another, first along y and then along x, at most one step
# apart. The first one stands at the start, the last one at the end.
proc clock_route {name master input x0 y0 x1 y1} {
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_STEP))))}]
  set net $input
  for {set i 0} {$i <= $count} {incr i} {
    set along [expr {$length * $i / $count}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
      set y $y1
    }
    set net [clock_buffer ${name}_$i $master $x $y $net]
  }
  return $net
}

proc port_x {port} {
  set box [$port getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# SHARD CLOCK PINS
# The shard pins leave the clk net while the trees are prepared. On one net with the
# flops, the builder puts the shards on a macro tree and balances the two coarsely.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set shard_pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] ne [$clock_port getNet]} {
    utl::error FLW 12 "[$inst getName]/clk is not on the clk net"
  }
  lappend shard_pins $pin
}
if {[llength $shard_pins] != 8} {
  utl::error FLW 13 "found [llength $shard_pins] shards, expected 8"
}
foreach pin $shard_pins {
  $pin disconnect
}
set pin_ys [lmap pin $shard_pins {microns [lindex [$pin getAvgXY] 2]}]
set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
set trunk_y [microns [[$block getCoreArea] yMin]]

# CLK TRUNK
# Up the channel from the clk pin to the spine centre, then along the spine both ways to
# one buffer in front of each shard clk pin. Both halves have the same depth and mirror
# each other, which balances the eight shards.
set trunk_x [port_x $clock_port]
set root_net [$clock_port getNet]
set top_net [odb::dbNet_create $block clock_pin]
$top_net setSigType CLOCK
foreach pin [$root_net getITerms] {
  $pin disconnect
  $pin connect $top_net
}
set spine_net [clock_route clock_trunk $::env(CLOCK_TRUNK_BUFFER) $root_net $trunk_x $trunk_y $trunk_x $spine_y]

set sides {west {} east {}}
foreach pin $shard_pins {
  lassign [$pin getAvgXY] ok x y
  dict lappend sides [expr {[microns $x] < $trunk_x ? "west" : "east"}] $pin
}
set arm_length 0
dict for {side pins} $sides {
  set xs [lmap pin $pins {microns [lindex [$pin getAvgXY] 1]}]
  dict set arm_xs $side [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set arm_length [expr {max($arm_length, abs([dict get $arm_xs $side] - $trunk_x))}]
}
set arm_count [expr {int(ceil($arm_length / $::env(CLOCK_TRUNK_STEP)))}]
dict for {side pins} $sides {
  set arm_x [dict get $arm_xs $side]
  set net $spine_net
  for {set i 1} {$i <= $arm_count} {incr i} {
    set x [expr {$trunk_x + ($arm_x - $trunk_x) * $i / $arm_count}]
    set net [clock_buffer clock_${side}_$i $::env(CLOCK_TRUNK_BUFFER) $x $spine_y $net]
  }
  foreach pin $pins {
    lassign [$pin getAvgXY] ok x y
    set leaf_y [expr {[microns $y] + ($spine_y > [microns $y] ? 2.0 : -2.0)}]
    set leaf_net [clock_buffer clock_[[$pin getInst] getName] $::env(CLOCK_SHARD_BUFFER) \
      [microns $x] $leaf_y $net]
    $pin connect $leaf_net
  }
}

# HCLK TRUNK
set hclk_port [$block findBTerm hclk]
set hclk_x [port_x $hclk_port]
set hclk_net [odb::dbNet_create $block hclk_pin]
$hclk_net setSigType CLOCK
foreach pin [[$hclk_port getNet] getITerms] {
  $pin disconnect
  $pin connect $hclk_net
}
set hclk_spine [clock_route hclk_trunk $::env(CLOCK_TRUNK_BUFFER) [$hclk_port getNet] \
  $hclk_x $trunk_y $hclk_x $spine_y]

# REGISTER GROUPS
# The top's flops and clock gates lie along the spine, about 480 um long and 30 um high,
# plus a few next to the pins on the south edge. The builder's H-tree over all of them fed
# the west end from a buffer 166 um away, 130 ps late. Each clock's sinks are therefore
# cut into groups along x, flops and clock gates apart, and each group gets its own tap
# on a route of buffers from the spine centre. The builder makes one tree a tap and one
# a gated net, and a chain of delay buffers ahead of each tap sets its arrival.
set core [$block getCoreArea]
set group_width [expr {double([$core dx]) / $::env(CLOCK_GROUPS)}]
set taps {}
set tree_nets {}
set route_starts {}
foreach {clock source start_x} [list clk $top_net $trunk_x hclk $hclk_net $hclk_x] {
  set groups {}
  foreach pin [$source getITerms] {
    lassign [$pin getAvgXY] ok x y
    set group [expr {min($::env(CLOCK_GROUPS) - 1, int(($x - [$core xMin]) / $group_width))}]
    set inside [expr {abs([microns $y] - $spine_y) < [microns [$core dy]] / 8}]
    set kind [expr {[string match ICG* [[[$pin getInst] getMaster] getName]] ? "gates" : "flops"}]
    dict lappend groups ${clock}_${kind}_$group[expr {$inside ? "" : "_south"}] $pin
  }
  dict for {name pins} $groups {
    set xs [lmap pin $pins {microns [lindex [$pin getAvgXY] 1]}]
    set ys [lmap pin $pins {microns [lindex [$pin getAvgXY] 2]}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    # A group by the south edge takes its clock next to the pin, not back down from the
    # spine, which made it the latest tap by 200 ps. Its chain then holds it back.
    if {[string match *_south $name]} {
      set start [expr {$clock eq "clk" ? $root_net : [$hclk_port getNet]}]
      set net [clock_route clock_tap_$name $::env(CTS_ROOT_BUFFER) $start $start_x $trunk_y $x $y]
    } else {
      set start [expr {$clock eq "clk" ? $spine_net : $hclk_spine}]
      set net [clock_route clock_tap_$name $::env(CTS_ROOT_BUFFER) $start $start_x $spine_y $x $y]
    }
    # A south group's route starts by the pin, so it stays off the shared chain at the
    # spine centre. On it, the wire back down to the pin took that chain's slew to 230 ps
    # and every clk tap 60 to 80 ps past its target (trial of this flow on the S9 views).
    if {![string match *_south $name]} {
      dict lappend route_starts $clock [[$block findInst clock_tap_${name}_0] findITerm A]
    }
    set flops {}
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
      set inst [$pin getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        lappend tree_nets [$gated getName]
        foreach load [$gated getITerms] {
          if {[$load getIoType] eq "INPUT"} {
            lappend flops [[$load getInst] getName]
          }
        }
      } else {
        lappend flops [$inst getName]
      }
    }
    lappend tree_nets [$net getName]
    set last [[$net getFirstOutput] getInst]
    dict set taps $name [dict create clock $clock head [list [$last findITerm A]] flops $flops x $x y $y chain 0]
  }
}
dict set taps clk_common [dict create clock clk head [dict get $route_starts clk] flops {} \
  x [expr {$trunk_x + 2.0}] y $spine_y chain 0]

foreach net [list $top_net $hclk_net] {
  if {[llength [$net getITerms]]} {
    utl::error FLW 14 "[$net getName] still has loads"
  }
  odb::dbNet_destroy $net
}

# TAP TREES
# The builder splits the net list at spaces and reads no Tcl quoting.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -clk_nets [join $tree_nets " "] -sink_clustering_enable -dont_use_dummy_load -obstruction_aware

# ARRIVALS
# Early and late arrival of the rising edge at one corner, in ps.
proc clock_arrival {name corner} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set times {}
  foreach side {min max} {
    set time {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne $corner || ![string match "*clock prop*" [$path tag]]} continue
      lappend time [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
    if {$time eq {}} {
      utl::error FLW 15 "no propagated clock at $name"
    }
    lappend times [tcl::mathfunc::$side {*}$time]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# {tap or "shard" {{early late name}...}} at one corner.
proc clock_sinks {corner} {
  global taps shard_pins
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sinks {}
  dict for {tap fields} $taps {
    if {$tap eq "clk_common"} continue
    foreach flop [dict get $fields flops] {
      dict lappend sinks $tap [list {*}[clock_arrival $flop/CLK $corner] $flop]
    }
  }
  foreach pin $shard_pins {
    set name [[$pin getInst] getName]
    dict lappend sinks shard [list {*}[clock_arrival $name/clk $corner] $name]
  }
  return $sinks
}

proc midpoint {entries} {
  return [mean [lmap entry $entries {expr {([lindex $entry 0] + [lindex $entry 1]) / 2.0}}]]
}

# DELAY CHAINS
# The clk taps are delayed to the shard pin arrival plus the shard's own latency from its
# view, and the hclk taps to the latest of those on the spine, at the slow corner. The tree builder
# ignores set_clock_latency on pins, so each delay is a chain of buffers ahead of the tap.
proc add_delay {tap} {
  global taps
  set fields [dict get $taps $tap]
  set name clock_delay_${tap}_[dict get $fields chain]
  set heads [dict get $fields head]
  set input [[lindex $heads 0] getNet]
  set net [clock_buffer $name $::env(CLOCK_DELAY_BUFFER) [dict get $fields x] [dict get $fields y] $input]
  foreach head $heads {
    $head disconnect
    $head connect $net
  }
  dict set taps $tap head [[[ord::get_db_block] findInst $name] findITerm A]
  dict set taps $tap chain [expr {[dict get $fields chain] + 1}]
}

# The hclk target is taken once, from the taps before any delay. Taken again after every
# pass, it followed each overshoot upwards and ended 140 ps late with 170 ps of skew.
proc tap_targets {sinks} {
  global taps hclk_latest
  set targets {}
  if {![info exists hclk_latest]} {
    set hclk_latest 0
    dict for {tap fields} [dict remove $taps clk_common] {
      if {[dict get $fields clock] eq "hclk" && ![string match *_south $tap]} {
        set hclk_latest [expr {max($hclk_latest, [midpoint [dict get $sinks $tap]])}]
      }
    }
  }
  dict for {tap fields} [dict remove $taps clk_common] {
    if {[dict get $fields clock] eq "clk"} {
      dict set targets $tap [expr {[midpoint [dict get $sinks shard]] + $::env(SHARD_CLOCK_LATENCY)}]
    } else {
      dict set targets $tap $hclk_latest
    }
  }
  return $targets
}

# How far each tap is short of its target, or with common set, the least of that over
# the clk taps, which is what their shared chain may add.
proc deficits {sinks common} {
  global taps
  set targets [tap_targets $sinks]
  set found {}
  dict for {tap fields} [dict remove $taps clk_common] {
    if {$common && [dict get $fields clock] ne "clk"} continue
    dict set found $tap [expr {[dict get $targets $tap] - [midpoint [dict get $sinks $tap]]}]
  }
  if {$common} {
    return [dict create clk_common [tcl::mathfunc::min {*}[dict values $found]]]
  }
  return $found
}

# The clk taps first share a chain at the spine centre, as long as the earliest of them
# needs, so that little of the delay lies off the common path. Every pass then adds, on
# each tap that is short of its target by more than half a buffer, as many buffers as fit
# below the target at that tap's last measured step.
proc grow_chains {common} {
  global taps
  set steps {}
  set sinks [clock_sinks slow]
  for {set pass 0} {$pass < 8} {incr pass} {
    set added {}
    dict for {tap deficit} [deficits $sinks $common] {
      set step [expr {[dict exists $steps $tap] ? [dict get $steps $tap] : 30.0}]
      if {$deficit < 0.5 * $step} continue
      set count [expr {max(1, int(floor($deficit / $step)))}]
      if {[dict get $taps $tap chain] + $count > 60} {
        utl::error FLW 16 [format "%s needs more than 60 delay buffers of %.1f ps" $tap $step]
      }
      for {set i 0} {$i < $count} {incr i} {
        add_delay $tap
      }
      dict set added $tap [list $count $deficit]
    }
    if {![dict size $added]} break
    set sinks [clock_sinks slow]
    set after [deficits $sinks $common]
    dict for {tap entry} $added {
      lassign $entry count deficit
      dict set steps $tap [expr {max(($deficit - [dict get $after $tap]) / $count, 2.0)}]
    }
  }
  return $sinks
}

set_propagated_clock [all_clocks]
grow_chains 1
set sinks [grow_chains 0]
utl::info FLW 18 "shared clk chain: [dict get $taps clk_common chain] delay buffers"
set targets [tap_targets $sinks]
dict for {tap fields} [dict remove $taps clk_common] {
  utl::info FLW 17 [format "%s: %d flops at %.1f ps after %d delay buffers, target %.1f ps" $tap \
    [llength [dict get $fields flops]] [midpoint [dict get $sinks $tap]] [dict get $fields chain] \
    [dict get $targets $tap]]
}

# CONSTRAINTS ON THE BUILT TREE
# Sourced again so that the port budgets count from the propagated mean register arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement

# BUFFERS AT THE EDGES
# The shards reach the north and south edges, so a wire between two channels there must
# climb to the spine and back. Repair left buffers at the foot of one channel driving the
# port buffer in another, which the global router could not take around (1,421 gcells of
# overflow on seven such nets). Each such buffer moves into its load's channel. An input
# port's buffers go the other way: a buffer at the edge that the port or one of its moved
# buffers drives moves into the port's channel. Left in the next channel, the first buffer
# of scan_in[1] gave 204 gcells of overflow.
set die [$block getDieArea]
set edge_strip [ord::microns_to_dbu 30]
set channel_reach [ord::microns_to_dbu 6]
proc edge_side {y} {
  global die edge_strip
  return [expr {$y - [$die yMin] < $edge_strip ? "south" : ([$die yMax] - $y < $edge_strip ? "north" : "")}]
}
proc at_edge {inst} {
  return [edge_side [lindex [$inst getLocation] 1]]
}
proc inward {side} {
  return [ord::microns_to_dbu [expr {$side eq "south" ? 8 : -8}]]
}

proc keep_channels {} {
  global block channel_reach
  set anchors {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set side [edge_side [$box yMin]]
    if {$side ne ""} {
      lappend anchors [list [$port getNet] $x [expr {[$box yMin] + [inward $side]}] $side]
    }
  }
  set anchored {}
  set moved 0
  while {[llength $anchors]} {
    set anchors [lassign $anchors anchor]
    lassign $anchor net x y side
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      set inst [$load getInst]
      if {[dict exists $anchored [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {[at_edge $inst] ne $side || abs([lindex [$inst getLocation] 0] - $x) <= $channel_reach} continue
      $inst setLocation $x $y
      dict set anchored [$inst getName] 1
      incr moved
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend anchors [list [$output getNet] $x $y $side]
      }
    }
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set side [at_edge $inst]
      if {$side eq "" || [dict exists $anchored [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      set target {}
      foreach load [$net getITerms] {
        if {$load eq $driver || [$load getIoType] ne "INPUT"} continue
        set other [$load getInst]
        lassign [$other getLocation] load_x load_y
        if {[at_edge $other] eq $side && abs($load_x - $x) > $channel_reach} {
          set target [list $load_x $load_y]
        }
      }
      if {![llength $target]} continue
      $inst setLocation [lindex $target 0] [expr {[lindex $target 1] + [inward $side]}]
      incr moved
    }
  }
  return $moved
}
utl::info FLW 16 "[keep_channels] buffers moved into the channel of their port or load"

# REPAIR AFTER THE MOVES
# A moved buffer leaves a long wire to its driver. Routed over the shards, such wires and
# the 245 um ones that repair at global route left gave 62 pins of up to 516 ps against the
# 320 ps limit (run T4), so nets are cut to 100 um here with a fifth of the limit spare.
# The buffers that this adds at the edges are moved once more.
estimate_parasitics -placement
repair_design -max_wire_length 100 -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
utl::info FLW 16 "[keep_channels] buffers moved into the channel of their port or load"
detailed_placement
check_placement -verbose

# TREE AND HOLD BUFFER COUNTS
set counts {trunk 0 leaf 0 tap 0 delay 0 tree 0 hold 0}
foreach inst [$block getInsts] {
  switch -glob [$inst getName] {
    clock_delay_* { dict incr counts delay }
    clock_tap_* { dict incr counts tap }
    clock_u_shard* { dict incr counts leaf }
    clock_* - hclk_trunk_* { dict incr counts trunk }
    clkbuf_* - delaybuf_* { dict incr counts tree }
    hold* { dict incr counts hold }
  }
}

# CLOCK FIGURES
# Shard flops are estimated as the pin arrival plus the shard latency that the view gives.
set sinks [clock_sinks slow]
set file [open $build/4_cts_build.rpt w]
dict with counts {
  puts $file "trunks: $trunk buffers ($::env(CLOCK_TRUNK_BUFFER)) and $leaf shard pin buffers ($::env(CLOCK_SHARD_BUFFER))"
  puts $file "taps: $tap route buffers ($::env(CTS_ROOT_BUFFER)) and $delay delay buffers ($::env(CLOCK_DELAY_BUFFER)), [dict get $taps clk_common chain] of them shared by the clk taps"
  puts $file "tap trees: $tree buffers ($::env(CTS_ROOT_BUFFER) root, $::env(CTS_BUFFERS))"
  puts $file "hold repair: $hold buffers (margin $::env(HOLD_MARGIN) ps, slow and fast corners)"
}
puts $file "clock arrivals at SS, placement parasitics, shard latency $::env(SHARD_CLOCK_LATENCY) ps"
puts $file [format "%-20s %6s %6s %10s %10s %10s %10s" sinks count delay "early min" "late min" "late mean" "late max"]
set flat {clk {} hclk {}}
foreach tap [concat [lsort [dict keys [dict remove $taps clk_common]]] shard] {
  set entries [dict get $sinks $tap]
  set early [lmap entry $entries {lindex $entry 0}]
  set late [lmap entry $entries {lindex $entry 1}]
  set chain [expr {$tap eq "shard" ? "" : [dict get $taps $tap chain]}]
  puts $file [format "%-20s %6d %6s %10.1f %10.1f %10.1f %10.1f" $tap [llength $late] $chain \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late] [mean $late] [tcl::mathfunc::max {*}$late]]
  if {$tap eq "shard"} {
    set late [lmap time $late {expr {$time + $::env(SHARD_CLOCK_LATENCY)}}]
    dict lappend flat clk {*}$late
  } else {
    dict lappend flat [dict get $taps $tap clock] {*}$late
  }
}
set shard_late [lmap entry [dict get $sinks shard] {lindex $entry 1}]
puts $file [format "shard pin spread %.1f ps" [expr {[tcl::mathfunc::max {*}$shard_late] - [tcl::mathfunc::min {*}$shard_late]}]]
dict for {clock late} $flat {
  puts $file [format "%s flat, shard flops at pin plus latency: insertion %.1f ps, skew %.1f ps (limits 600 and 100 ps)" \
    $clock [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $file [format "%s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $file

# CHECKS
estimate_parasitics -placement
check_constraints
write_db $build/4_1_cts.odb
