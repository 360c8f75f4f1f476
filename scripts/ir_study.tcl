proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# Rows of a sign-off power table: instance, cell, leakage and total power in watts.
proc power_rows {path} {
  set rows {}
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 4]]
        || ![string is double -strict [lindex $fields 5]]} {
      utl::error FLW 25 "ir_study: unread line in $path: $line"
    }
    lassign $fields inst cell internal switching leakage total
    lappend rows [list $inst $cell $leakage $total]
  }
  close $file
  return $rows
}

set database $::env(DATABASE)
set out $::env(OUT)
set sources [setting SOURCES signoff/jhelum_flc.sources.toml]
set top_signoff [setting TOP_SIGNOFF build/signoff/jhelum_flc]
set top_database [setting TOP_DATABASE $database]
set shard_signoff [setting SHARD_SIGNOFF build/signoff/flc_shard]
set shard_database [setting SHARD_DATABASE build/flc_shard/6_final.odb]
set shard_config [setting SHARD_CONFIG signoff/flc_shard.toml]
foreach path [list $database $sources $top_database $shard_database $shard_config scripts/ir_signoff_figures.py \
    $top_signoff/report.json $top_signoff/power/instances.tsv \
    $shard_signoff/report.json $shard_signoff/power/instances.tsv] {
  if {![file readable $path]} {
    utl::error FLW 20 "ir_study: cannot read $path"
  }
}
file mkdir $out

# TARGET
# The static drop is at most 3% per rail at 1.25 times peak-load power. The top's drop and
# the hot shard's own drop are added, because the drops of the two levels add. The supply
# is the typical corner's, as in the sign-off drop check.
set load_factor 1.25
set limit_pct 3.0
set supply 0.7

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# LAYER RESISTANCE
# The kit gives M8 and M9 no sheet resistance, and the values that the grid stage left in the
# database are not those of the sign-off drop check. Both layers take M7's, as in that check.
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 V8} {
  if {[[$tech findLayer $layer] getResistance] <= 0} {
    utl::error FLW 21 "ir_study: $layer of $database has no resistance"
  }
}
set m7_ohms [[$tech findLayer M7] getResistance]
[$tech findLayer M8] setResistance $m7_ohms
[$tech findLayer M9] setResistance $m7_ohms

# SIGN-OFF FIGURES
foreach level {top shard} {
  set report [set ${level}_signoff]/report.json
  if {[catch {exec python3 scripts/ir_signoff_figures.py $report [set ${level}_database]} figures]} {
    utl::error FLW 22 "ir_study: $figures"
  }
  foreach line [split $figures \n] {
    if {[regexp {^power_mw ([0-9.e+-]+)$} $line -> value]} {
      set run_mw($level) $value
    } elseif {[regexp {^drop (VDD|VSS) ([0-9.]+) [0-9.]+ (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> net percent inst x y]} {
      set signoff_drop($level,$net) $percent
      set signoff_worst($level,$net) [list $inst $x $y]
    } else {
      utl::error FLW 23 "ir_study: unread line from ir_signoff_figures: $line"
    }
  }
}
if {![info exists signoff_drop(shard,VDD)] || ![info exists signoff_drop(shard,VSS)]} {
  utl::error FLW 24 "ir_study: $shard_signoff/report.json gave no shard drop"
}

# SRAM POWER ADDED BY THE SHARD'S SIGN-OFF
# Its power table gives each SRAM's Liberty power, and its total adds power.macro_mw of the
# configuration to each SRAM.
set read_added {
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    config = tomllib.load(file)
for cell, value in config.get("power", {}).get("macro_mw", {}).items():
    print(cell, float(value))
}
if {[catch {exec python3 -c $read_added $shard_config} added_text]} {
  utl::error FLW 41 "ir_study: cannot read power.macro_mw of $shard_config: $added_text"
}
set added_mw [dict create fakeram_256x128 0.0 fakeram_256x64 0.0]
foreach line [split $added_text \n] {
  if {![regexp {^(fakeram_256x128|fakeram_256x64) ([0-9.e+-]+)$} $line -> cell value]} {
    utl::error FLW 42 "ir_study: unread power.macro_mw line of $shard_config: $line"
  }
  dict set added_mw $cell $value
}

# SHARD LOAD
# The shard's own sign-off run is peak load for one shard: line-rate lookups while its
# engine runs kickouts. The SRAMs count at their Liberty power with the added power, and at
# least at the requirements' 5 mW (256x128) and 3 mW (256x64). The other seven shards get
# no lookups then, so their SRAMs leak and nothing more, and the hot shard's logic power
# stands as a bound for theirs.
set sram_floor_mw [dict create fakeram_256x128 5.0 fakeram_256x64 3.0]
set logic_mw 0.0
set sram_mw 0.0
set sram_leakage_mw 0.0
set shard_tsv_mw 0.0
set srams {}
foreach row [power_rows $shard_signoff/power/instances.tsv] {
  lassign $row inst cell leakage total
  set shard_tsv_mw [expr {$shard_tsv_mw + 1e3 * $total}]
  if {[dict exists $sram_floor_mw $cell]} {
    lappend srams $cell
    set counted [expr {1e3 * $total + [dict get $added_mw $cell]}]
    set shard_tsv_mw [expr {$shard_tsv_mw + [dict get $added_mw $cell]}]
    set sram_mw [expr {$sram_mw + max($counted, [dict get $sram_floor_mw $cell])}]
    set sram_leakage_mw [expr {$sram_leakage_mw + 1e3 * $leakage}]
  } else {
    set logic_mw [expr {$logic_mw + 1e3 * $total}]
  }
}
if {[lsort $srams] ne {fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x64 fakeram_256x64}} {
  utl::error FLW 26 "ir_study: the shard's power lists the SRAMs {$srams}, not four 256x128 and two 256x64"
}
if {abs($shard_tsv_mw - $run_mw(shard)) > 1e-3 * $run_mw(shard)} {
  utl::error FLW 27 "ir_study: the shard's instances and added SRAM power add up to [format %.3f $shard_tsv_mw] mW,\
    its report to $run_mw(shard) mW"
}
set hot_mw [expr {$load_factor * ($logic_mw + $sram_mw)}]
set idle_mw [expr {$load_factor * ($logic_mw + $sram_leakage_mw)}]

# The shard's own drop is its sign-off drop scaled by its power. The estimate takes the
# current to keep the distribution of the sign-off run, although the SRAMs draw more of it.
set shard_scale [expr {$hot_mw / $run_mw(shard)}]

# TOP CELLS
# The top's sign-off power comes from the top bench's workload, which is peak load: a key
# in every cycle, all to one shard, while that shard's engine runs kickouts. That run lists
# every instance of the database and counts each shard at its own run's power.
foreach inst [$block getInsts] {
  set db_name([string map {\\ {}} [$inst getName]]) $inst
}
set top_mw 0.0
set run_top_mw 0.0
foreach row [power_rows $top_signoff/power/instances.tsv] {
  lassign $row inst cell leakage total
  if {![info exists db_name($inst)]} {
    utl::error FLW 29 "ir_study: $inst of the top's sign-off power is not in $database"
  }
  set listed($inst) 1
  set run_top_mw [expr {$run_top_mw + 1e3 * $total}]
  if {$cell ne "flc_shard" && $total > 0} {
    set_pdnsim_inst_power -inst [$db_name($inst) getName] -power [expr {$load_factor * $total}]
    set top_mw [expr {$top_mw + 1e3 * $load_factor * $total}]
    set top_cell($inst) 1
  }
}
set unlisted 0
foreach name [array names db_name] {
  if {![info exists listed($name)]} {
    incr unlisted
  }
}
if {$unlisted} {
  utl::error FLW 30 "ir_study: $unlisted instances of $database have no power in $top_signoff/power/instances.tsv"
}
set counted_mw [expr {$run_top_mw + 8 * $run_mw(shard)}]
if {abs($counted_mw - $run_mw(top)) > 1e-3 * $run_mw(top)} {
  utl::error FLW 40 "ir_study: the top's cells and eight shards add up to [format %.3f $counted_mw] mW,\
    the top's report to $run_mw(top) mW"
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
  utl::error FLW 31 "ir_study: $loose supply pins of $database are on no net (global_connect missing)"
}

# FEED POINTS
# Every line of the sources file must be read. The analysis moves a point that misses the
# grid to the nearest node without a word, so every point must lie on an M9 strap of its
# own net, and it is fed over a square as wide as that strap.
set micron [$block getDbUnitsPerMicron]
set file [open $sources]
set net ""
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#.*)?$} $line] || $line in {{[power.sources]} {]}}} {
    continue
  } elseif {[regexp {^(VDD|VSS) = \[$} $line -> net]} {
    set points($net) {}
  } elseif {$net ne "" && [regexp {^\s*\["M9", ([-0-9.]+), ([-0-9.]+)\],?$} $line -> x y]} {
    lappend points($net) [list $x $y]
  } else {
    utl::error FLW 32 "ir_study: unread line in $sources: $line"
  }
}
close $file
foreach net {VDD VSS} {
  if {![info exists points($net)] || [llength $points($net)] == 0} {
    utl::error FLW 33 "ir_study: $sources has no $net point"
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
    set width 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x0 <= $dbu_x && $dbu_x <= $x1 && $y0 <= $dbu_y && $dbu_y <= $y1} {
        set width [expr {double($x1 - $x0) / $micron}]
        break
      }
    }
    if {!$width} {
      utl::error FLW 34 "ir_study: the $net point ($x, $y) lies on no $net M9 strap"
    }
    puts $vsrc "$x,$y,$width,$voltage"
  }
  close $vsrc
  set_pdnsim_net_voltage -net $net -voltage $voltage
}

# POSITIONS
# North and south rows by the shard's place against the die centre, numbered west to east.
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set shards {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "flc_shard"} {
    set box [$inst getBBox]
    lappend shards [list [$inst getName] [expr {[$box yMin] > $die_middle ? "north" : "south"}] [$box xMin]]
  }
}
if {[llength $shards] != 8} {
  utl::error FLW 35 "ir_study: $database holds [llength $shards] shards, not 8"
}
set positions {}
foreach row {north south} {
  set members [lsort -integer -index 2 [lsearch -all -inline -index 1 $shards $row]]
  if {[llength $members] != 4} {
    utl::error FLW 36 "ir_study: the $row row holds [llength $members] shards, not 4"
  }
  set number 0
  foreach member $members {
    lappend positions [list "$row [incr number]" [lindex $member 0]]
  }
}

set total_mw [expr {$hot_mw + 7 * $idle_mw + $top_mw}]
puts [format "ir_study: hot shard %.2f mW, other shards %.2f mW each, top cells %.2f mW, total %.2f mW at %.2f V" \
  $hot_mw $idle_mw $top_mw $total_mw $supply]

# ANALYSIS
set rows {}
set failed 0
foreach position $positions {
  lassign $position place hot
  foreach shard $shards {
    set name [lindex $shard 0]
    set_pdnsim_inst_power -inst $name -power [expr {1e-3 * ($name eq $hot ? $hot_mw : $idle_mw)}]
  }
  foreach net {VDD VSS} {
    set voltages $out/[string map {" " _} $place]_$net.csv
    utl::teeStringBegin
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $voltages
    set log [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop: ([-0-9.e+]+) V} $log -> drop]
        || ![regexp {Total power\s*: ([-0-9.e+]+) W} $log -> watts]} {
      utl::error FLW 37 "ir_study: no drop report for $net with $hot hot"
    }
    if {abs(1e3 * $watts - $total_mw) > 0.01 * $total_mw} {
      utl::error FLW 38 "ir_study: the analysis of $net counted [format %.2f [expr {1e3 * $watts}]] mW, not [format %.2f $total_mw]"
    }

    # Worst pins of the hot shard and of the top cells that draw current. Fillers and taps
    # sit on the worst nodes too but say nothing about the load.
    set file [open $voltages]
    gets $file
    set at_shard -1.0
    set at_cell -1.0
    while {[gets $file line] >= 0} {
      lassign [split $line ,] inst pin layer x y voltage
      set inst [string map {\\ {}} $inst]
      set pin_drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
      if {$inst eq $hot && $pin_drop > $at_shard} {
        set at_shard $pin_drop
        set shard_pin [list $inst $x $y]
      } elseif {[info exists top_cell($inst)] && $pin_drop > $at_cell} {
        set at_cell $pin_drop
        set cell_pin [list $inst $x $y]
      }
    }
    close $file
    if {$at_shard < 0 || $at_cell < 0} {
      utl::error FLW 39 "ir_study: $voltages has no pin of $hot or of a top cell"
    }

    set top_pct [expr {100.0 * $drop / $supply}]
    set shard_pct [expr {$shard_scale * $signoff_drop(shard,$net)}]
    set sum_pct [expr {$top_pct + $shard_pct}]
    set result pass
    if {$sum_pct > $limit_pct} {
      set result FAIL
      set failed 1
    }
    set worst_pin [expr {$at_shard >= $at_cell ? $shard_pin : $cell_pin}]
    lappend rows [list $place $hot $net [format %.2f [expr {1e3 * $drop}]] [format %.3f $top_pct] \
      [format %.3f $shard_pct] [format %.3f $sum_pct] [format %.1f $limit_pct] $result {*}$worst_pin \
      [format %.3f [expr {100.0 * $at_shard / $supply}]] [format %.3f [expr {100.0 * $at_cell / $supply}]] \
      {*}$cell_pin {*}$signoff_worst(shard,$net)]
    puts [format "ir_study: %-7s %-8s %s top %s mV %s%%, shard %s%%, sum %s%% against %s%%, %s at %s (%s, %s)" \
      {*}[lrange [lindex $rows end] 0 11]]
  }
}

# RESULTS
set file [open $out/ir_study.csv w]
puts $file [join {position shard rail top_drop_mv top_drop_pct shard_drop_pct sum_pct limit_pct result
  worst_instance worst_x_um worst_y_um top_drop_at_shard_pct top_drop_at_cell_pct worst_cell worst_cell_x_um
  worst_cell_y_um shard_worst_instance shard_worst_x_um shard_worst_y_um} ,]
foreach row $rows {
  puts $file [join $row ,]
}
close $file

set file [open $out/supply_current.csv w]
puts $file "position,shard,rail,current_a,supply_v,total_mw,hot_shard_mw,other_shard_mw,top_cells_mw"
foreach position $positions {
  lassign $position place hot
  foreach net {VDD VSS} {
    puts $file [format "%s,%s,%s,%.5f,%.2f,%.3f,%.3f,%.3f,%.3f" $place $hot $net [expr {1e-3 * $total_mw / $supply}] \
      $supply $total_mw $hot_mw $idle_mw $top_mw]
  }
}
close $file

set rule "======== ========= ==== ====== ====== ======= ====== ===== ====== ======= ========================================"
set file [open $out/ir_study.rst w]
puts $file ".. Written by scripts/ir_study.tcl. Run it again rather than edit this file.\n"
puts $file "Static IR drop with the hot shard at each position"
puts $file "==================================================\n"
puts $file [format "The top's drop was analysed on %s at 1.25 times peak-load power, %.1f mW or %.4f A\
  at %.2f V (hot shard %.2f mW, each other shard %.2f mW, top cells %.2f mW). It is fed at the %d VDD and\
  %d VSS points of %s. The top cells take their power from the top's sign-off run on %s.\n" \
  $database $total_mw [expr {1e-3 * $total_mw / $supply}] $supply $hot_mw $idle_mw $top_mw \
  [llength $points(VDD)] [llength $points(VSS)] $sources $top_database]
set vdd_inst [lindex $signoff_worst(shard,VDD) 0]
set vss_inst [lindex $signoff_worst(shard,VSS) 0]
puts $file [format "The shard's own drop (Shard %%) is an estimate. It is the drop of the shard's sign-off run\
  on %s, %s%% on VDD at %s and %s%% on VSS at %s with %.2f mW, scaled by %.3f to the hot shard's power.\
  That run counts each SRAM at its typical-only Liberty power with the configuration's power.macro_mw\
  added, at least 5 mW (256x128) and 3 mW (256x64).\n" $shard_database $signoff_drop(shard,VDD) $vdd_inst $signoff_drop(shard,VSS) $vss_inst \
  $run_mw(shard) $shard_scale]
puts $file "The sum adds the worst drop anywhere in the top to the hot shard's own worst drop. A cooler\
  shard has less of its own, so the sum covers it too. The limit is 3% per rail.\n"
puts $file $rule
puts $file [format "%-8s %-9s %-4s %-6s %-6s %-7s %-6s %-5s %-6s %-7s %s" Position Shard Rail "Top mV" "Top %" \
  "Shard %" "Sum %" Limit Result "Cells %" "Worst instance of the top"]
puts $file $rule
foreach row $rows {
  lassign $row place hot net drop_mv top_pct shard_pct sum_pct limit result inst x y at_shard at_cell
  puts $file [format "%-8s %-9s %-4s %6s %6s %7s %6s %5s %-6s %7s %s" $place $hot $net $drop_mv $top_pct \
    $shard_pct $sum_pct $limit $result $at_cell [format "%s (%s, %s)" $inst $x $y]]
}
puts $file "$rule\n"
puts $file "Cells % is the top's worst drop at one of its own cells.\n"
close $file

if {$failed} {
  puts "ir_study: FAIL, a position is over $limit_pct% (see $out/ir_study.rst)"
  exit 1
}
puts "ir_study: PASS, every position within $limit_pct%"
