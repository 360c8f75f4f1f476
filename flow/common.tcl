set build $::env(BUILD)

# VIEWS
proc read_liberty_files {} {
  suppress_message STA 1212
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

proc read_lef_files {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# A constraint that matches nothing stops the stage.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set log [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-\d+\][^\n]* not found} $log line]} {
    utl::error FLW 1 "$::env(SDC) names an object that does not exist: $line"
  }
}

proc load_stage {odb} {
  read_db $odb
  read_liberty_files
  read_constraints
  source $::env(SETRC)
}

# SLOW AND FAST VIEWS
# The tree and routing stages load both corners, so that hold repair sees the fast cells.
# Each corner reads the macro views of its own corner, because a slow view at the fast
# corner would hide hold misses at the macro pins.
proc load_corners {odb} {
  read_db $odb
  define_corners slow fast
  suppress_message STA 1212
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
  source $::env(SETRC)

  # The platform gives M8 and M9 no resistance. The capacitance is M7's, because only
  # supply straps run there.
  if {![info exists ::env(POWER_LAYER_RC)]} return
  foreach {layer resistance} $::env(POWER_LAYER_RC) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1.47e-1
  }
}

# Unconstrained endpoints, unclocked registers and loops stop the stage.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  if {[regexp {Warning: [^\n]*} $log line]} {
    utl::error FLW 2 "check_setup: $line"
  }
}

# A supply shape or pin that is not joined to the rest of its net stops the stage.
proc check_supplies {args} {
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net {*}$args]} {
      utl::error FLW 3 "$net is not connected throughout"
    }
  }
}

# STAGE REPORT
proc count_cells {} {
  set counts [dict create cells 0 buffers 0 ties 0 inverters 0 flops 0 scan_flops 0 \
    clock_gates 0 taps 0 macros 0 slvt 0 std_area 0.0 macro_area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      continue
    }
    dict set counts std_area [expr {[dict get $counts std_area] + $area}]
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    if {[string match *_SL $name]} { dict incr counts slvt }
    switch -glob $name {
      BUF* { dict incr counts buffers }
      HB* { dict incr counts buffers }
      TIE* { dict incr counts ties }
      INV* { dict incr counts inverters }
      DFF* { dict incr counts flops }
      SDF* { dict incr counts scan_flops }
      ICG* { dict incr counts clock_gates }
    }
  }
  return $counts
}

proc write_stage_report {stage} {
  set path $::env(BUILD)/$stage.rpt
  set counts [count_cells]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set file [open $path w]
  puts $file "stage $stage, level $::env(TOP), mode $::env(SDC_MODE), corner SS"
  puts $file [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clocks)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  dict with counts {
    set logic [expr {$cells - $buffers - $ties}]
    puts $file "cells $cells, of which buffers $buffers, ties $ties; without them $logic"
    puts $file "flops $flops, scan flops $scan_flops, clock gates $clock_gates, inverters $inverters, taps $taps, macros $macros"
    puts $file [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
    if {$core_area > 0} {
      puts $file [format "core %.1f um2, standard cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
        $core_area $std_area $macro_area [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
    } else {
      puts $file [format "standard cells %.1f um2, macros %.1f um2" $std_area $macro_area]
    }
  }
  close $file
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $path
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $path
  check_setup -verbose >> $path
}
