# PLACEMENT REGIONS
# The hclk logic is moved into a box by the AHB pins after global placement and held
# there while the rest is placed again around it. The placer's own regions failed here
# (GPL-0304 at the first iteration, with the region's density taken as zero).
set block [ord::get_db_block]

proc inst_edge {name side} {
  return [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getBBox] $side]]
}

proc cell_area {members} {
  set area 0.0
  dict for {name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Standard cells of an STA list that no earlier box holds, optionally without the
# registers that are not named.
proc members_of {cells {keep_registers {}}} {
  set members [dict create]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} continue
    if {$keep_registers ne "" && [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] && [$inst getName] ni $keep_registers} continue
    dict set members [$inst getName] $inst
  }
  return $members
}

# Gates that also feed registers outside the group stay with that logic. In trials, one
# such gate in a box stretched a status queue write from the core reset indication
# across the spine and back.
proc without_shared {members group_registers} {
  set others {}
  foreach cell [all_registers -cells] {
    if {[get_full_name $cell] ni $group_registers} {
      lappend others $cell
    }
  }
  foreach cell [get_fanin -to [get_pins -of_objects $others -filter "direction == input"] -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      set members [dict remove $members [$inst getName]]
    }
  }
  return $members
}

# Each member keeps its rank in x and in y among the members, and the ranks are spread
# over the box by cell area, so that the placed order of the logic is kept at an even
# density. Spread by count, the command queue's flops, which come first in x, filled the
# box's west edge to 65% and overflowed it in global route (trial T7a).
proc ranks {members axis} {
  set order [lsort -real -index 1 [lmap {name inst} $members {
    list $name [lindex [$inst getLocation] $axis]
  }]]
  set areas [dict create]
  set total 0.0
  foreach entry $order {
    set master [[dict get $members [lindex $entry 0]] getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    dict set areas [lindex $entry 0] $area
    set total [expr {$total + $area}]
  }
  set ranks [dict create]
  set before 0.0
  foreach entry $order {
    set name [lindex $entry 0]
    set area [dict get $areas $name]
    dict set ranks $name [expr {($before + $area / 2) / $total}]
    set before [expr {$before + $area}]
  }
  return $ranks
}

proc hold_in_box {label members left right bottom top} {
  set x_ranks [ranks $members 0]
  set y_ranks [ranks $members 1]
  dict for {name inst} $members {
    set x [expr {$left + [dict get $x_ranks $name] * ($right - $left - 1.0)}]
    set y [expr {$bottom + [dict get $y_ranks $name] * ($top - $bottom - 0.27)}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
  }
  utl::info FLW 20 [format "%s: %d cells, %.1f um2, box x %.1f to %.1f, y %.1f to %.1f" $label \
    [dict size $members] [cell_area $members] $left $right $bottom $top]
}

set spine_bottom [expr {[inst_edge u_shard5 yMax] + $::env(MACRO_HALO)}]
set spine_top [expr {[inst_edge u_shard1 yMin] - $::env(MACRO_HALO)}]
set spine_height [expr {$spine_top - $spine_bottom}]
set held {}

# HCLK LOGIC
# The AHB read path runs from the haddr pins through the address decode into the hrdata
# flops. Left free, the decode and the command queue went to the west half of the spine
# and the hrdata flops down to the pins, so the path crossed the die twice. Every cell in
# the fan-in of an hclk register or an AHB output goes on the spine above the centre
# channel, whose south end carries the AHB pins.
set hclk_flops [all_registers -clock hclk -cells]
set hclk_data [get_pins -of_objects $hclk_flops -filter "direction == input"]
set hclk_names [lmap cell $hclk_flops {[sta::sta_to_db_inst $cell] getName}]
set hclk_members [members_of [concat [get_fanin -to $hclk_data -flat -only_cells] \
  [get_fanin -to [get_ports {hrdata[*] hresp hreadyout}] -flat -only_cells] $hclk_flops] $hclk_names]
set hclk_members [without_shared $hclk_members [lmap cell $hclk_flops {get_full_name $cell}]]
set centre [expr {([inst_edge u_shard5 xMax] + [inst_edge u_shard6 xMin]) / 2}]
set width [expr {max(20.0, [cell_area $hclk_members] / ($::env(REGION_DENSITY) * $spine_height))}]
hold_in_box "hclk logic" $hclk_members [expr {$centre - $width / 2}] [expr {$centre + $width / 2}] \
  $spine_bottom $spine_top
lappend held {*}[dict values $hclk_members]

# The clk registers read across the crossing, such as the status queue words, keep the
# places that the first placement gave them by the clk logic that writes them. Left free
# they followed the read mux into the box, and the writes missed by 22 ps.
set crossing 0
foreach cell [get_fanin -to $hclk_data -flat -only_cells -startpoints_only] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [$inst getPlacementStatus] eq "FIRM"} continue
  $inst setPlacementStatus FIRM
  lappend held $inst
  incr crossing
}
utl::info FLW 21 "hclk logic: $crossing registers across the crossing kept in place"

place_globally -skip_initial_place
foreach inst $held {
  $inst setPlacementStatus PLACED
}
