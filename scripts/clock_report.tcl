set insertion_limit 300.0        ;# shard share of the 600 ps block insertion, ps
set skew_limit 100.0             ;# ps

proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

# INPUTS
foreach name {DATABASE LIB_FILES MACRO_LIBS SDC SETRC} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set database $::env(DATABASE)
foreach file [concat $database $::env(LIB_FILES) $::env(MACRO_LIBS) $::env(SDC) $::env(SETRC)] {
  if {![file exists $file]} { fail "missing $file" }
}

# DESIGN
if {[catch {
  read_db $database
  suppress_message STA 1212
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source $::env(SETRC)
  if {[info exists ::env(SPEF)]} {
    if {![file exists $::env(SPEF)]} { error "missing $::env(SPEF)" }
    read_spef $::env(SPEF)
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
} message]} {
  fail "cannot load $database: $message"
}

# SINKS
# Flop and SRAM clock pins. Clock gates pass the clock on and are no sinks.
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sinks sram [$inst findITerm clk]
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    lappend sinks flop [$inst findITerm CLK]
  }
}
if {$sinks eq {}} { fail "no flops or SRAMs in $database" }

# ARRIVALS
# Late and early arrival of the rising clock edge, in ps, with the constraints' derates.
sta::worst_slack_cmd max
set figures {}
foreach {kind iterm} $sinks {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "" || [$iterm getNet] eq "NULL"} {
    fail "clock pin of [[$iterm getInst] getName] is not connected"
  }
  set vertex [lindex [$pin vertices] 0]
  set late {}
  set early {}
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![string match "*clock prop*" [$path tag]]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$side eq "max"} { lappend late $time } else { lappend early $time }
    }
    $paths finish
  }
  if {$late eq {} || $early eq {}} {
    fail "no propagated clock arrival at [[$iterm getInst] getName]"
  }
  dict lappend figures $kind [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [[$iterm getInst] getName]]
}

# FIGURES
set all_late {}
set all_early {}
puts [format "%-6s %6s %10s %10s %10s %10s" sinks count "early min" "late min" "late mean" "late max"]
foreach kind {flop sram} {
  if {![dict exists $figures $kind]} { fail "no $kind clock pins found" }
  set late [lmap entry [dict get $figures $kind] {lindex $entry 0}]
  set early [lmap entry [dict get $figures $kind] {lindex $entry 1}]
  lappend all_late {*}$late
  lappend all_early {*}$early
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts [format "%-6s %6d %10.1f %10.1f %10.1f %10.1f" $kind [llength $late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late] $mean [tcl::mathfunc::max {*}$late]]
}
set insertion [tcl::mathfunc::max {*}$all_late]
set earliest [tcl::mathfunc::min {*}$all_early]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_late]}]
foreach kind {flop sram} {
  set sorted [lsort -real -index 0 [dict get $figures $kind]]
  puts "latest $kind: [lindex $sorted end 2] [format %.1f [lindex $sorted end 0]] ps"
  puts "earliest $kind: [lindex $sorted 0 2] [format %.1f [lindex $sorted 0 0]] ps"
}
puts [format "insertion max %.1f ps, min %.1f ps (limit %.0f ps, block limit 600 ps)" $insertion $earliest $insertion_limit]
puts [format "skew %.1f ps (limit %.0f ps)" $skew $skew_limit]

if {$insertion > $insertion_limit} { fail [format "insertion %.1f ps over %.0f ps" $insertion $insertion_limit] }
if {$skew > $skew_limit} { fail [format "skew %.1f ps over %.0f ps" $skew $skew_limit] }
puts "clock_report: PASS"
