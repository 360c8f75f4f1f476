set database $::env(DATABASE)
set out $::env(OUT)
set sources [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : "signoff/jhelum_flc.sources.toml"}]
set shard_lib [expr {[info exists ::env(SHARD_LIB)] ? $::env(SHARD_LIB) : "build/flc_shard/flc_shard_typical.lib"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
foreach path [list $database $sources $shard_lib signoff/jhelum_flc.limits.toml] {
  if {![file readable $path]} {
    utl::error FLW 20 "ir_study: cannot read $path"
  }
}
file mkdir $out

# VIEWS
# Typical corner, as in the sign-off power and drop checks.
suppress_message STA 1212
set cell_libs [glob -nocomplain $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib*]
if {[llength $cell_libs] != 15} {
  utl::error FLW 21 "ir_study: found [llength $cell_libs] of the 15 typical cell libraries under $flow_home"
}
foreach lib $cell_libs {
  read_liberty $lib
}
read_liberty $shard_lib
read_db $database
read_sdc constraints/jhelum_flc.sdc

# LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021).
# These are the extraction rules' values.
source $flow_home/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# LIMIT
# The top's share of the drop is set at peak load. The study runs at 1.25 times that
# power, so the share scales with it.
set load_factor 1.25
set supply 0.7
set limits [open signoff/jhelum_flc.limits.toml]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read $limits] -> share_pct]} {
  utl::error FLW 22 "ir_study: no ir_drop_pct in signoff/jhelum_flc.limits.toml"
}
close $limits
set limit_pct [expr {$load_factor * $share_pct}]

# FEED POINTS
# The analysis moves a point that misses the grid to the nearest node without a word,
# so every point must lie on an M9 strap of its own net.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set file [open $sources]
set net ""
foreach line [split [read $file] \n] {
  if {[regexp {^(\w+) = \[} $line -> net]} {
    set points($net) {}
  } elseif {[regexp {^\s*\["M9", ([-0-9.]+), ([-0-9.]+)\],?$} $line -> x y]} {
    lappend points($net) [list $x $y]
  }
}
close $file
foreach net {VDD VSS} {
  if {![info exists points($net)] || [llength $points($net)] == 0} {
    utl::error FLW 23 "ir_study: $sources has no $net point"
  }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set vsrc [open $out/$net.vsrc w]
  foreach point $points($net) {
    lassign $point x y
    set dbu_x [expr {round($x * $micron)}]
    set dbu_y [expr {round($y * $micron)}]
    set landed 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x0 <= $dbu_x && $dbu_x <= $x1 && $y0 <= $dbu_y && $dbu_y <= $y1} {
        set landed 1
        break
      }
    }
    if {!$landed} {
      utl::error FLW 24 "ir_study: the $net point ($x, $y) lies on no $net M9 strap"
    }
    puts $vsrc "$x,$y,0.5,$voltage"
  }
  close $vsrc
  set_pdnsim_net_voltage -net $net -voltage $voltage
}

# SUPPLY PINS
# A cell whose supply pins are on no net draws no current in the analysis.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  utl::error FLW 28 "ir_study: $loose supply pins of $database are on no net (global_connect missing)"
}

# TOP CELLS
# Propagated switching densities add up through the hash's XOR trees, to over six
# transitions a cycle on one gate. Every net is therefore given one transition in two
# cycles instead, the activity of a new random key in every cycle, at the SDC's clocks.
set_power_activity -global -activity 0.5
set shards {}
set top_mw 0.0
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] getName] eq "flc_shard"} {
    lappend shards [$db_inst getName]
    continue
  }
  set watts [lindex [sta::instance_power $inst $scene] 3]
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [$db_inst getName] -power [expr {$load_factor * $watts}]
    set top_mw [expr {$top_mw + 1e3 * $load_factor * $watts}]
  }
}
set shards [lsort -dictionary $shards]
if {$shards ne {u_shard0 u_shard1 u_shard2 u_shard3 u_shard4 u_shard5 u_shard6 u_shard7}} {
  utl::error FLW 25 "ir_study: the shards are {$shards}, not u_shard0 to u_shard7"
}

# SHARD LOAD
# Peak load sends every lookup to one shard, which then reads all six SRAMs in every
# cycle (4 x 5 mW + 2 x 3 mW) and runs its logic and kickouts (6 mW, estimated). At
# normal load the lookups spread over the eight shards, so each reads its SRAMs in one
# cycle of eight. Its logic keeps the hot figure as a bound.
set sram_mw [expr {4 * 5.0 + 2 * 3.0}]
set logic_mw 6.0
set hot_mw [expr {$load_factor * ($sram_mw + $logic_mw)}]
set normal_mw [expr {$sram_mw / 8 + $logic_mw}]
set total_mw [expr {$hot_mw + 7 * $normal_mw + $top_mw}]
set load [format "hot shard %.2f mW, other shards %.2f mW each, top cells %.2f mW, total %.2f mW at %.2f V" \
  $hot_mw $normal_mw $top_mw $total_mw $supply]
puts "ir_study: $load"

# POSITIONS
set report [open $out/ir_study.rpt w]
puts $report "$database, $load\n"
set header [format "%-9s %-8s %-4s %8s %7s %8s %8s  %-36s %s" "hot shard" place rail "drop mV" "drop %" "shards %" "limit %" \
  "worst pin" result]
puts $report $header
puts $header
set failed 0
foreach hot $shards {
  foreach shard $shards {
    set_pdnsim_inst_power -inst $shard -power [expr {1e-3 * ($shard eq $hot ? $hot_mw : $normal_mw)}]
  }
  set index [string range $hot end end]
  set place [format "%s %d" [expr {$index < 4 ? "north" : "south"}] [expr {$index % 4 + 1}]]
  foreach net {VDD VSS} {
    set voltages $out/${hot}_$net.csv
    utl::teeStringBegin
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $voltages
    set log [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop: ([-0-9.e+]+) V} $log -> drop]
        || ![regexp {Total power\s*: ([-0-9.e+]+) W} $log -> watts]} {
      utl::error FLW 26 "ir_study: no drop report for $net with $hot hot"
    }
    if {abs(1e3 * $watts - $total_mw) > 0.01 * $total_mw} {
      utl::error FLW 27 "ir_study: the analysis of $net counted [format %.2f [expr {1e3 * $watts}]] mW, not [format %.2f $total_mw]"
    }

    # Worst pin, for the location only: the judgment takes the report's figure.
    set file [open $voltages]
    gets $file
    set worst -1.0
    set shard_worst -1.0
    while {[gets $file line] >= 0} {
      lassign [split $line ,] inst pin layer x y voltage
      set pin_drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
      if {$pin_drop > $worst} {
        set worst $pin_drop
        set where [format "%s (%.2f, %.2f)" $inst $x $y]
      }
      if {$inst in $shards && $pin_drop > $shard_worst} {
        set shard_worst $pin_drop
      }
    }
    close $file

    set drop_pct [expr {100.0 * $drop / $supply}]
    set result pass
    if {$drop_pct > $limit_pct} {
      set result FAIL
      set failed 1
    }
    set line [format "%-9s %-8s %-4s %8.2f %7.3f %8.3f %8.2f  %-36s %s" $hot $place $net [expr {1e3 * $drop}] \
      $drop_pct [expr {100.0 * $shard_worst / $supply}] $limit_pct $where $result]
    puts $report $line
    puts $line
    flush $report
  }
}
close $report

if {$failed} {
  puts "ir_study: FAIL, a position breaks the limit of $limit_pct% (see $out/ir_study.rpt)"
  exit 1
}
puts "ir_study: PASS, every position within $limit_pct%"
