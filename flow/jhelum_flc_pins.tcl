set block [ord::get_db_block]

proc edge {name side} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [ord::dbu_to_microns [$box $side]]
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# SPINE ENDS
# Keys enter on the west edge and results leave on the east edge, both within the spine.
set spine_bottom [expr {[edge u_shard4 yMax] + 1}]
set spine_top [expr {[edge u_shard0 yMin] - 1}]
set_io_pin_constraint -region left:$spine_bottom-$spine_top \
  -pin_names [concat key_valid key_ready [bus key_data 128]]
set_io_pin_constraint -region right:$spine_bottom-$spine_top \
  -pin_names [concat res_valid res_ready [bus res_action 24] [bus res_src 2]]

# WILDCARD CHANNEL
# The wildcard bus enters at the north end of the channel between u_shard2 and u_shard3.
# Channel pins keep 0.5 um from the shards, whose outline blocks M5.
set_io_pin_constraint -region top:[expr {[edge u_shard2 xMax] + 0.5}]-[expr {[edge u_shard3 xMin] - 0.5}] \
  -pin_names [concat wc_valid wc_ready wc_hit [bus wc_action 24]]

# CENTRE CHANNEL
# Clocks and resets enter at the south end of the channel between u_shard5 and u_shard6,
# in its middle and on M5 tracks, with AHB, scan and test ports on both sides.
set west [expr {[edge u_shard5 xMax] + 0.5}]
set east [expr {[edge u_shard6 xMin] - 0.5}]
set centre [expr {0.012 + 0.048 * round((($west + $east) / 2 - 0.012) / 0.048)}]
set offset -0.144
foreach name {rst_n clk hclk hresetn} {
  place_pin -pin_name $name -layer M5 -location [list [expr {$centre + $offset}] 0] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  set offset [expr {$offset + 0.096}]
}
set_io_pin_constraint -region bottom:$west-$east -pin_names [concat \
  hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] [bus hburst 3] [bus hprot 4] hmastlock \
  [bus hwdata 32] hready hreadyout hresp [bus hrdata 32] \
  scan_en test_mode [bus scan_in 12] [bus scan_out 12]]

# The centre channel takes 124 pins, so pins sit on every M5 track.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.048
