set insertion_limit 600.0        ;# ps, clk pin to any flop or SRAM clock pin
set skew_limit 100.0             ;# ps
set path_count 3                 ;# worst paths listed per class
set unannotated_allowed 0        ;# loaded nets without parasitics
set shard_count 8

set failures {}

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Runs a command with its messages captured. A Tcl error stops the session.
proc captured {what script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} { fail "$what: $message" }
  return $log
}

# INPUTS
foreach name {SIGNOFF_MODE CORNER LIB_FILES TOP_NETLIST SHARD_NETLIST SDC REPORT CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
if {$mode ni {func shift}} { fail "unknown mode $mode" }
if {$::env(CLOCKS) ni {propagated ideal}} { fail "CLOCKS must be propagated or ideal" }
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set shard_spef [expr {[info exists ::env(SHARD_SPEF)] ? $::env(SHARD_SPEF) : ""}]
if {($top_spef eq "") != ($shard_spef eq "")} { fail "give the SPEF of both levels or of none" }
set with_spef [expr {$top_spef ne ""}]
foreach file [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(SHARD_NETLIST) $::env(SDC) $top_spef $shard_spef] {
  if {![file readable $file]} { fail "missing $file" }
}
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# LIBERTY AND NETLISTS
# The shard netlist defines flc_shard, so the shard's own Liberty view must not be read.
suppress_msg 1212
foreach lib $::env(LIB_FILES) {
  captured "read_liberty $lib" { read_liberty $lib }
}
captured "read_verilog $::env(SHARD_NETLIST)" { read_verilog $::env(SHARD_NETLIST) }
captured "read_verilog $::env(TOP_NETLIST)" { read_verilog $::env(TOP_NETLIST) }
captured "link_design jhelum_flc" { link_design jhelum_flc }
if {![sta::network_is_linked]} { fail "jhelum_flc did not link" }

# UNLINKED INSTANCES
# Tap and fill cells have no Liberty view and become empty black boxes. Any other cell
# without a view, or a black box with a connection, fails.
set physical 0
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} continue
  set connected 0
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} { set connected 1 }
  }
  $pins finish
  if {!$connected && [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst cell] name]]} {
    incr physical
  } else {
    lappend unlinked "[sta::get_full_name $inst] ([[$inst cell] name])"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty or netlist model, first [lrange $unlinked 0 4]"
}

# SHARD INSTANCES
set shards {}
for {set index 0} {$index < $shard_count} {incr index} {
  set inst [sta::find_instance u_shard$index]
  if {$inst eq "NULL"} { fail "u_shard$index is missing" }
  if {[$inst is_leaf] || [[$inst cell] name] ne "flc_shard"} {
    fail "u_shard$index is not linked to the flc_shard netlist"
  }
  lappend shards u_shard$index
}
set extra [lsearch -all -inline -not -regexp [lmap inst [get_cells u_shard*] {get_full_name $inst}] {^u_shard[0-7]$}]
if {[llength $extra]} { fail "unexpected shard instances $extra" }

# PARASITICS
# A block's SPEF is read once per instance under that instance's path. Every SPEF is read
# again after the constraints, because a port load set after the parasitics is timed
# wrongly until they are read again. The top's alone is not enough, since reading it drops
# the shard part of every net that crosses a shard pin. OpenSTA adds a second read to the
# first unless the timing was updated in between, so the second read is held to the same
# total wire capacitance.
proc read_parasitics {} {
  global top_spef shard_spef shards
  set log [captured "read_spef $top_spef" { read_spef $top_spef }]
  foreach shard $shards {
    append log [captured "read_spef -path $shard $shard_spef" { read_spef -path $shard $shard_spef }]
  }
  if {[regexp -line {^Warning.*$} $log line]} { fail "read_spef: $line" }
}

proc wire_capacitance {} {
  set total 0.0
  foreach net [get_nets -hierarchical *] {
    set total [expr {$total + [$net wire_capacitance [sta::cmd_scene] max]}]
  }
  return $total
}

if {$with_spef} { read_parasitics }

# CLOCK GATES IN SHIFT
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so every register
# behind a clock gate would be left unclocked in the shift mode. The SE pins are held at 0
# here instead, before the constraints, so that the mean clock arrival counts them too.
# The clock then takes the same CLK to GCLK arc, and the gating checks on ENA are timed
# as well, which can only add checks.
if {$mode eq "shift"} {
  set test_enables {}
  foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell ne "NULL" && [string match ICG* [$cell name]]} { lappend test_enables [$inst find_pin SE] }
  }
  suppress_msg 1521
  set_case_analysis 0 $test_enables
}

# CONSTRAINTS
# With propagated clocks the port budgets count from the mean clock arrival, as in
# sign-off, which needs the tree marked as built before the SDC is read.
if {$propagated} { set ::clock_tree_built 1 }
set log [captured "read_sdc $::env(SDC)" { read_sdc $::env(SDC) }]
if {[regexp -line {^Warning.*not found.*$} $log line]} { fail "$::env(SDC) names an object that does not exist: $line" }
# The SRAMs have a typical view only, so they keep the shard's 10% derate in the flat
# design too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]
if {$propagated} { set_propagated_clock [all_clocks] }

if {$with_spef} {
  set first_read [wire_capacitance]
  sta::worst_slack_cmd max
  read_parasitics
  set second_read [wire_capacitance]
  if {abs($second_read - $first_read) > 1e-6 * $first_read} {
    fail [format "the second read of the parasitics gives %.1f pF of wire, the first %.1f pF" \
      [expr {$second_read * 1e12}] [expr {$first_read * 1e12}]]
  }
}

# ANNOTATION
# Only nets that load a cell count. With ideal clocks the clock nets are not timed.
proc counted {driver} {
  global propagated
  set pin [sta::find_pin $driver]
  if {$pin eq "NULL"} { fail "cannot find the unannotated driver $driver" }
  if {!$propagated && [sta::is_clock $pin]} { return 0 }
  set net [$pin net]
  if {$net eq "NULL"} { return 0 }
  set loads [$net connected_pin_iterator]
  set loaded 0
  while {[$loads has_next]} {
    set load [$loads next]
    if {[$load is_load] && ([$load is_leaf] || [$load is_top_level_port])} { set loaded 1 }
  }
  $loads finish
  return $loaded
}

set unannotated {}
if {!$with_spef} {
  lappend failures "no parasitics were read, so every wire is ideal"
}
if {$with_spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set log [sta::redirect_string_end]
  foreach line [split $log "\n"] {
    if {[regexp {^ (\S+)$} $line -> driver] && [counted $driver]} {
      lappend unannotated $driver
    }
  }
  if {[llength $unannotated] > $unannotated_allowed} {
    lappend failures "[llength $unannotated] loaded nets lack parasitics (allowed $unannotated_allowed), first [lrange $unannotated 0 4]"
  }
}

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} { fail "no constrained paths" }
if {$setup_wns < 0} { lappend failures [format "setup WNS %.1f ps" $setup_wns] }
if {$hold_wns < 0} { lappend failures [format "hold WNS %.1f ps" $hold_wns] }

# PATH CLASSES
proc level {pin} {
  if {[regexp {^(u_shard\d+)/} [get_full_name $pin] -> shard]} { return $shard }
  return top
}

proc path_class {start end} {
  set from [level $start]
  set to [level $end]
  if {$from eq "top" && $to eq "top"} { return "inside top" }
  if {$from eq "top"} { return "top to shard" }
  if {$to eq "top"} { return "shard to top" }
  if {$from eq $to} { return "inside a shard" }
  return "shard to shard"
}

# One path per endpoint, worst first, so a class shows its worst endpoints.
set classes {"inside a shard" "top to shard" "shard to top" "inside top" "shard to shard"}
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set start [[[$path_end path] start_path] pin]
    set class [path_class $start [$path_end pin]]
    if {[info exists worst($side,$class)] && [llength $worst($side,$class)] >= $path_count} continue
    set origin [expr {[$start is_top_level_port] ? [get_full_name $start] : [get_full_name [$start instance]]}]
    lappend worst($side,$class) [list [ps [$path_end slack]] $origin [get_full_name [$path_end pin]]]
  }
}

# CLOCK SINKS
# Every flop and SRAM clock pin. Clock gates pass the clock on and are no sinks. The
# arrival is that of the rising edge with the constraints' derates, late for insertion
# and skew, early for information.
proc sink_group {pin} {
  if {[string match fakeram_* [[[$pin instance] liberty_cell] name]]} { return "SRAM pins" }
  set shard [level $pin]
  if {$shard eq "top"} { return "top flops" }
  return "$shard flops"
}

proc edge_arrivals {vertex side} {
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock]} continue
    set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
    if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

set unclocked {}
set sink_count 0
if {$propagated} {
  foreach pin [sta::all_registers -clock_pins] {
    incr sink_count
    set vertex [lindex [$pin vertices] 0]
    set late [edge_arrivals $vertex max]
    set early [edge_arrivals $vertex min]
    if {![dict size $late]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set group [sink_group $pin]
    dict for {clock time} $late {
      set first [expr {[dict exists $early $clock] ? [dict get $early $clock] : $time}]
      lappend arrivals($clock,all) [list $time $first [get_full_name $pin]]
      lappend arrivals($clock,$group) [list $time $first [get_full_name $pin]]
    }
  }
  if {!$sink_count} { fail "no flop or SRAM clock pins" }
  if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] clock pins see no clock, first [lrange $unclocked 0 4]"
  }
  foreach clock {clk hclk} {
    if {![info exists arrivals($clock,all)]} { fail "$clock reaches no flop or SRAM" }
    set entries [lsort -real -index 0 $arrivals($clock,all)]
    set insertion($clock) [lindex $entries end 0]
    set skew($clock) [expr {$insertion($clock) - [lindex $entries 0 0]}]
    if {$insertion($clock) > $insertion_limit} {
      lappend failures [format "%s insertion %.1f ps over %.0f ps" $clock $insertion($clock) $insertion_limit]
    }
    if {$skew($clock) > $skew_limit} {
      lappend failures [format "%s skew %.1f ps over %.0f ps" $clock $skew($clock) $skew_limit]
    }
  }
} else {
  lappend failures "clocks are ideal, so insertion and skew are not checked"
}

# DETAIL
# The worst setup and hold path of each class in full.
set detail [file rootname $::env(REPORT)]_paths.rpt
file delete $detail
foreach side {max min} {
  foreach class $classes {
    if {![info exists worst($side,$class)]} continue
    lassign [lindex $worst($side,$class) 0] slack start end
    if {[catch {
      set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_cells $start]}]
      set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
      if {![llength [find_timing_paths -path_delay $side -from $from -to $to]]} { error "no path" }
      report_checks -path_delay $side -from $from -to $to -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $detail
    } message]} {
      fail "cannot report the path from $start to $end: $message"
    }
  }
}

# SUMMARY
set report [open $::env(REPORT) w]
puts $report "Flat timing of jhelum_flc, mode $mode, corner $corner"
puts $report "top netlist $::env(TOP_NETLIST), shard netlist $::env(SHARD_NETLIST) as [join $shards {, }]"
if {$with_spef} {
  puts $report "parasitics $top_spef and $shard_spef, [llength $unannotated] loaded nets unannotated"
} else {
  puts $report "no parasitics: ideal wires, pin loads only"
}
puts $report "clocks $::env(CLOCKS), $physical tap and fill cells without a timing view"
puts $report ""
puts $report [format "%-8s %10s %12s" check "WNS ps" "TNS ps"]
puts $report [format "%-8s %10.1f %12.1f" setup $setup_wns $setup_tns]
puts $report [format "%-8s %10.1f %12.1f" hold $hold_wns $hold_tns]

foreach side {max min} title {"Worst setup paths" "Worst hold paths"} {
  puts $report "\n$title, one per endpoint"
  puts $report [format "%-15s %9s  %s" class "slack ps" "start -> endpoint"]
  foreach class $classes {
    if {![info exists worst($side,$class)]} continue
    foreach entry $worst($side,$class) {
      lassign $entry slack start end
      puts $report [format "%-15s %9s  %s -> %s" $class $slack $start $end]
    }
  }
}

if {$propagated} {
  foreach clock {clk hclk} {
    puts $report "\nClock $clock from its port, rising edge, ps"
    puts $report [format "%-16s %6s %9s %9s %9s %9s" sinks count "late max" "late min" skew "early min"]
    set groups [lsort [lmap key [array names arrivals $clock,*] {string range $key [string length $clock,] end}]]
    set groups [concat all [lsearch -all -inline -not -exact $groups all]]
    foreach group $groups {
      set entries [lsort -real -index 0 $arrivals($clock,$group)]
      set latest [lindex $entries end 0]
      set earliest [lindex $entries 0 0]
      set early [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
      puts $report [format "%-16s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $entries] \
        $latest $earliest [expr {$latest - $earliest}] $early]
    }
    set entries [lsort -real -index 0 $arrivals($clock,all)]
    puts $report "latest [lindex $entries end 2], earliest [lindex $entries 0 2]"
  }
}

puts $report ""
foreach failure $failures {
  puts $report "FAIL $failure"
}
set result [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $report "flat_timing $mode $corner: $result"
close $report

# FIGURES FOR THE OVERALL REPORT
set figures [list $mode $corner [format %.1f $setup_wns] [format %.1f $setup_tns] [format %.1f $hold_wns] [format %.1f $hold_tns]]
foreach clock {clk hclk} {
  if {$propagated} {
    lappend figures [format %.1f $insertion($clock)] [format %.1f $skew($clock)]
  } else {
    lappend figures - -
  }
}
puts "flat_timing figures: $figures $result"

foreach failure $failures {
  puts "flat_timing: FAIL $failure"
}
puts "flat_timing $mode $corner: $result"
exit [expr {$result ne "PASS"}]
