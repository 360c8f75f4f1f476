source flow/common.tcl

# SLOW AND FAST VIEWS
load_corners $build/3_3_place.odb
read_constraints
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M2-$::env(TOP_ROUTING_LAYER)

# CLOCK WIRES
# The platform's clock estimate is 51 ohm/um. The tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5

# CLOCK GATE VT
# The gates are part of the tree's delay, so they may take the tree buffers' Vt.
if {$::env(CLOCK_GATE_VT) ne ""} {
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(ICGx\d+_ASAP7_75t)_[A-Z]+$} $name -> base]} {
      set master [$db findMaster ${base}_$::env(CLOCK_GATE_VT)]
      if {$master eq "NULL"} {
        utl::error FLW 4 "no clock gate ${base}_$::env(CLOCK_GATE_VT)"
      }
      $inst swapMaster $master
    }
  }
}

# TREE
# Each SRAM clock pin is the only load of its ICGx4, so the builder skips that net and
# balances the gate with the SRAM behind it. The SRAMs then stay within the flops' spread.
# Taking the pins off during the build, as for SRAMs on a plain clock net, clocked them
# about 50 ps ahead of the flops here. The kit's dummy load cell has no layout (CTS-0118),
# so balancing uses buffers only.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -dont_use_dummy_load

# LEAF BUFFERS
# The builder left the leaf buffers of the re-probe slices up to 59 um from the flops they
# drive, and those flops saw 84 ps of clock slew at TT against 60 ps (run S9). A leaf buffer
# more than 10 um from the centre of its flops moves there, and legalization follows.
set leaf_reach [ord::microns_to_dbu 10]
set leaves_moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach load [$net getITerms] {
    if {$load eq $output} continue
    if {[string match clkbuf_* [[$load getInst] getName]]} {
      set xs {}
      break
    }
    lassign [$load getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$output getAvgXY] ok x y
  if {abs($x - $centre_x) + abs($y - $centre_y) <= $leaf_reach} continue
  set master [$inst getMaster]
  $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
  incr leaves_moved
}
utl::info FLW 19 "$leaves_moved leaf buffers moved to their flops"

# CONSTRAINTS ON THE BUILT TREE
# Sourced again so that the port budgets count from the propagated mean register arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# TIMING REPAIR
# SLVT is free from here on.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# TREE AND HOLD BUFFER COUNTS
set block [ord::get_db_block]
set tree_buffers 0
set delay_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  switch -glob [$inst getName] {
    clkbuf_* { incr tree_buffers }
    delaybuf_* { incr delay_buffers }
    hold* { incr hold_buffers }
  }
}
set sram_inputs 0
set sram_buffers 0
set sram_distance 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    incr sram_inputs
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} continue
    incr sram_buffers
    lassign [$pin getAvgXY] ok x y
    lassign [$driver getAvgXY] ok dx dy
    set distance [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]]
    set sram_distance [expr {max($sram_distance, $distance)}]
  }
}
set file [open $build/4_cts_build.rpt w]
puts $file "clock tree: $tree_buffers buffers and $delay_buffers delay buffers ($::env(CTS_ROOT_BUFFER) root, $::env(CTS_BUFFERS))"
puts $file "leaf buffers moved to their flops: $leaves_moved"
puts $file "hold repair: $hold_buffers buffers (margin $::env(HOLD_MARGIN) ps, slow and fast corners)"
puts $file [format "SRAM inputs driven by a hold buffer: %d of %d, at most %.1f um from the pin" $sram_buffers $sram_inputs $sram_distance]
close $file

# CHECKS
estimate_parasitics -placement
check_constraints
write_db $build/4_1_cts.odb
