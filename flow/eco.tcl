source flow/common.tcl
source flow/route_common.tcl

# A second round starts a session of its own on the first round's database, because
# extraction rewrites the wires in memory and drops the router's patches.
set round 1
set input 5_2_route
if {[info exists ::env(ECO_ROUND)]} {
  set round $::env(ECO_ROUND)
  set input 5_3_eco
}
load_corners $build/$input.odb
read_parasitics $build/$input.spef
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE)
# The fanout limit of placement is not set here. It makes repair build trees on scan_en
# and the reset; sign-off judges fanout by Liberty's and the SDC's limits, which set
# none, and global route repairs without it too. On T12's routed top it found one net of
# 29 loads, which met its slew and capacitance limits, and its one buffer made the
# router run over the whole level.
set block [ord::get_db_block]
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# SNAPSHOTS
proc timing_summary {} {
  set summary {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    dict set summary $corner [list \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  return $summary
}

proc timing_met {summary} {
  dict for {corner slacks} $summary {
    lassign $slacks setup setup_total hold hold_total
    if {$setup < 0 || $hold < 0} {
      return 0
    }
  }
  return 1
}

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc pins_of {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  foreach pin [$net getBTerms] {
    lappend pins [$pin getName]
  }
  return [lsort $pins]
}

proc net_pins {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [pins_of $net]
  }
  return $nets
}

# A Vt swap keeps the outline, every pin shape and every obstruction on the routing
# layers, so the wires at such a cell stay. The flavours differ only on the Vt layers.
proc footprint {master} {
  set name [$master getName]
  if {[info exists ::footprints($name)]} {
    return $::footprints($name)
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend shapes [list [$term getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ::footprints($name) [lsort $shapes]
  return $::footprints($name)
}

# MARKERS
# A marker against a macro's obstruction lies at the macro's own pin, which no route can
# move, so it is only counted. The report drops the escapes of the database's names.
proc marker_nets {block path} {
  set file [open $path]
  set text [read $file]
  close $file
  set names {}
  set at_macros 0
  foreach {line sources} [regexp -all -inline -line {srcs:(.*)$} $text] {
    if {[regexp {inst:} $sources]} {
      incr at_macros
      continue
    }
    foreach source $sources {
      if {[regexp {^(obs|pin):} $source]} continue
      regsub {^net:} $source {} source
      lappend names $source
    }
  }
  set by_name {}
  foreach net [$block getNets] {
    dict set by_name [string map {\\ ""} [$net getName]] $net
  }
  set nets {}
  foreach name [lsort -unique $names] {
    if {![dict exists $by_name $name]} {
      utl::error FLW 30 "$path names $name, which is no net"
    }
    set net [dict get $by_name $name]
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return [list [llength [regexp -all -inline -line {srcs:} $text]] $at_macros $nets]
}

set markers_path $build/${input}_drc.rpt
if {![file exists $markers_path]} {
  set file [open $build/$input.rpt]
  set report [read $file]
  close $file
  if {![regexp {detailed route violations 0\y} $report]} {
    utl::error FLW 31 "no marker list beside $input.odb, but violations remain"
  }
  set markers_path ""
}

# DETAILED ROUTE
# Same passes as the routing stage. The first three go over the whole level however few
# nets lost their wires, so the stage costs about as much as detailed routing (67 minutes
# at four threads for the ECO on the shard of run S10). When repair changed no wire, the
# router is not run.
# DRT-1231 (a pin without an access point) can stop an incremental route on nets that the
# ECO never touched. Those nets lose their wires and the router runs again.
proc route {block arguments} {
  set nets {}
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      set counts [regexp -all -inline {Number of violations = (\d+)} $log]
      if {![llength $counts]} {
        utl::error FLW 32 "detailed_route printed no violation count"
      }
      return [list [lindex $counts end] $nets]
    }
    if {![regexp {DRT-1231} "$message $log"]} {
      error $message
    }
    set lines [join [concat [list $message] [regexp -all -inline -line {^.*DRT-1231.*$} $log]] \n]
    set found 0
    # The router names the pin as "inst/pin (" or as "Pin inst/pin does not have access
    # point".
    set named [concat [regexp -all -inline {(\S+)/(\S+) \(} $lines] \
      [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $lines]]
    foreach {match inst_name pin_name} $named {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} continue
      set pin [$inst findITerm $pin_name]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
      set net [$pin getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend nets [$net getName]
        incr found
      }
    }
    foreach {match net_name} [regexp -all -inline {net (\S+)} $lines] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend nets $net_name
        incr found
      }
    }
    if {!$found} {
      utl::error FLW 33 "detailed_route stopped with DRT-1231 on no net that still has wires: $message"
    }
    utl::warn FLW 34 "DRT-1231: $found nets lose their wires and are routed again"
  }
  utl::error FLW 35 "detailed_route stopped with DRT-1231 four times"
}

# FIGURES OF EARLIER ROUNDS
set history [dict create added 0 resized 0 removed 0 moved 0 rerouted 0 access 0 fill 0 markers 0]
if {[info exists ::env(ECO_HISTORY)]} {
  set history $::env(ECO_HISTORY)
} else {
  dict set history before [timing_summary]
}
set marker_list {}
if {$markers_path ne ""} {
  lassign [marker_nets $block $markers_path] markers at_macros marker_list
  if {$round == 1} {
    dict set history markers $markers
  }
}

# INPUT THAT STANDS
# The input database is the stage's result, and the report says why.
proc keep_input {input markers_path reason} {
  set build $::env(BUILD)
  if {$input ne "5_3_eco"} {
    foreach extension {odb spef rpt} {
      file copy -force $build/$input.$extension $build/5_3_eco.$extension
    }
    if {$markers_path ne ""} {
      file copy -force $markers_path $build/5_3_eco_drc.rpt
    } else {
      close [open $build/5_3_eco_drc.rpt w]
    }
  }
  set file [open $build/5_3_eco.rpt a]
  puts $file $reason
  close $file
  utl::info FLW 41 $reason
}

# MARKERS AS READ
# The router's own check of a database read again, in a session of its own. The ECO's
# route is judged against this count, taken the same way on its input, and not against
# the routing stage's, which counts none of the markers that reading adds.
proc router_markers {odb report} {
  set log [exec env MARKER_DB=$odb MARKER_REPORT=$report TOP_ROUTING_LAYER=$::env(TOP_ROUTING_LAYER) \
    openroad -exit -no_init -threads [ord::thread_count] flow/eco_markers.tcl 2>@ stderr]
  if {![regexp {eco_markers: checked} $log] || ![file exists $report]} {
    utl::error FLW 42 "the router's check of $odb did not finish"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# HOLD BY THRESHOLD SWAP
# A hold miss is first mended by giving cells on its data path their higher-threshold
# twin (SL to L, L to R). The twin has the same outline and pin shapes, so no wire
# changes and the router need not run, where one hold buffer costs a detailed route over
# the whole level. On T12's routed top, the miss of -1.1 ps at FF into
# u_result.wildcard_hold_action[12] went to +1.9 ps with one buffer on its input path
# swapped from L to R (a query of the routed database). A swap stands only if the
# endpoint gains, setup at SS stays at its margin or above (or no worse than before),
# and no slew or capacitance miss is added. The launching register and hardened blocks
# are left alone. What this leaves goes to hold buffers as before.
proc slower_twin {name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name match base flavor]} {
    return ""
  }
  set twin $base[dict get {SL L L R} $flavor]
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  if {![llength [get_lib_cells -quiet */$twin]]} {
    return ""
  }
  return $twin
}

proc endpoint_hold {pin} {
  set ends [find_timing_paths -path_delay min -scenes fast -to $pin]
  if {![llength $ends]} {
    utl::error FLW 44 "no hold path to [get_full_name $pin]"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc hold_by_threshold {hold_margin setup_margin} {
  set slow [sta::find_scene slow]
  set swapped 0
  # Path objects do not outlive a change of the netlist, so each path is kept as the
  # names of the endpoint and of the cells that drive along it, before any swap.
  set paths {}
  foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $hold_margin] {
    set pins [[$end path] pins]
    set launch [lindex $pins end]
    set launch_inst ""
    if {![$launch is_top_level_port]} {
      set launch_inst [get_full_name [get_cells -of_objects $launch]]
    }
    set drivers {}
    foreach pin $pins {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {$inst ne $launch_inst} {
        lappend drivers $inst
      }
    }
    lappend paths [get_full_name [$end pin]] $drivers
  }
  foreach {endpoint_name drivers} $paths {
    set endpoint [get_pins $endpoint_name]
    foreach inst_name $drivers {
      if {[endpoint_hold $endpoint] >= $hold_margin} break
      set inst [get_cells $inst_name]
      while {[endpoint_hold $endpoint] < $hold_margin} {
        set master [get_property $inst ref_name]
        set twin [slower_twin $master]
        if {$twin eq ""} break
        set hold [endpoint_hold $endpoint]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
        set slews [sta::max_slew_violation_count]
        set caps [sta::max_capacitance_violation_count]
        replace_cell $inst $twin
        set setup_after [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
        if {[endpoint_hold $endpoint] <= $hold || $setup_after < min($setup, $setup_margin) || \
          [sta::max_slew_violation_count] > $slews || [sta::max_capacitance_violation_count] > $caps} {
          replace_cell $inst $master
          break
        }
        incr swapped
      }
    }
    utl::info FLW 45 "hold at [get_full_name $endpoint]: [format %.1f [endpoint_hold $endpoint]] ps\
      after threshold swaps"
  }
  utl::info FLW 46 "$swapped threshold swaps for hold"
}

# SETUP BY THRESHOLD SWAP
# A setup miss is first mended in the same way, by giving cells on its data path their
# lower-threshold twin (R to L, L to SL). On T14's routed top the one miss (-1.0 ps at SS
# into issue_key[102]) went to repair_timing, which sized one cell up, and the detailed
# route over the whole top that this brought was stopped after ten minutes of its first
# pass. A swap stands only if the endpoint gains, FF hold stays at its margin or above
# (or no worse than before), and no slew or capacitance miss is added.
proc faster_twin {name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name match base flavor]} {
    return ""
  }
  set twin $base[dict get {R L L SL} $flavor]
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  if {![llength [get_lib_cells -quiet */$twin]]} {
    return ""
  }
  return $twin
}

# An endpoint can sit in several path groups, so the worst of them is taken.
proc endpoint_setup {pin} {
  set ends [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 100]
  if {![llength $ends]} {
    utl::error FLW 47 "no setup path to [get_full_name $pin]"
  }
  set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
  foreach end $ends {
    set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
  }
  return $worst
}

proc setup_by_threshold {setup_margin hold_margin} {
  set fast [sta::find_scene fast]
  set swapped 0
  set paths {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $setup_margin] {
    set drivers {}
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      lappend drivers [get_full_name [get_cells -of_objects $pin]]
    }
    lappend paths [get_full_name [$end pin]] $drivers
  }
  foreach {endpoint_name drivers} $paths {
    set endpoint [get_pins $endpoint_name]
    foreach inst_name $drivers {
      if {[endpoint_setup $endpoint] >= $setup_margin} break
      set inst [get_cells $inst_name]
      while {[endpoint_setup $endpoint] < $setup_margin} {
        set master [get_property $inst ref_name]
        set twin [faster_twin $master]
        if {$twin eq ""} break
        set setup [endpoint_setup $endpoint]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
        set slews [sta::max_slew_violation_count]
        set caps [sta::max_capacitance_violation_count]
        replace_cell $inst $twin
        set hold_after [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
        if {[endpoint_setup $endpoint] <= $setup || $hold_after < min($hold, $hold_margin) || \
          [sta::max_slew_violation_count] > $slews || [sta::max_capacitance_violation_count] > $caps} {
          replace_cell $inst $master
          break
        }
        incr swapped
      }
    }
    utl::info FLW 48 "setup at [get_full_name $endpoint]: [format %.1f [endpoint_setup $endpoint]] ps\
      after threshold swaps"
  }
  utl::info FLW 49 "$swapped threshold swaps for setup"
}

# PORT REGISTERS BY THRESHOLD SWAP
# Sign-off holds every register on a port path within 40 ps of the mean clk register
# arrival at SS. The balance stage of the top sets this at global route, and on T14's
# extracted layout the eight scan tail flops came out 42.3 ps after the mean. A tap
# whose port registers lie more than ECO_PORT_SKEW ps after the mean gets the
# lower-threshold twin of the clock buffers between its route buffer and those
# registers, which keeps every wire. A swap stands only if the latest port register
# gains, no port register falls more than ECO_PORT_SKEW ps before the mean, setup at SS
# and hold at FF stay at their margins or no worse, and no slew or capacitance miss is
# added. The port registers and arrivals are found as in the balance stage.
proc clock_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return {}
  }
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne "slow" || ![string match "*clock prop*" [$path tag]]} continue
    lappend found [sta::time_sta_ui [$path arrival]]
  }
  $paths finish
  if {$found eq {}} {
    return {}
  }
  return [tcl::mathfunc::max {*}$found]
}

proc clk_port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_in|scan_en|test_mode)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set names {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set name [get_full_name $pin]
    if {[string first / $name] > 0} {
      dict set names [string range $name 0 [expr {[string last / $name] - 1}]] 1
    }
  }
  return [dict keys $names]
}

# {mean latest earliest register} of the port registers' arrivals against the mean of
# every clk register.
proc port_deviation {ports} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  set port_arrivals {}
  foreach cell [all_registers -clock clk -cells] {
    set name [get_full_name $cell]
    set arrival [clock_arrival $name/CLK]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
    if {[dict exists $ports $name]} {
      dict set port_arrivals $name $arrival
    }
  }
  set mean [expr {$sum / $count}]
  set latest -1e9
  set earliest 1e9
  set worst ""
  dict for {name arrival} $port_arrivals {
    if {$arrival - $mean > $latest} {
      set latest [expr {$arrival - $mean}]
      set worst $name
    }
    set earliest [expr {min($earliest, $arrival - $mean)}]
  }
  return [list $mean $latest $earliest $worst]
}

# Clock buffers from a register's clock pin up to and including its tap's route buffer.
proc clock_buffers {inst_name} {
  set buffers {}
  set net [get_nets -of_objects [get_pins $inst_name/CLK]]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set input [get_pins -quiet $name/A]
    if {$input eq ""} break
    lappend buffers $name
    if {[string match clock_tap_* $name]} break
    set net [get_nets -of_objects $input]
  }
  return $buffers
}

proc port_skew_by_threshold {limit setup_margin hold_margin} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set ports {}
  foreach name [clk_port_registers] {
    dict set ports $name 1
  }
  lassign [port_deviation $ports] mean latest earliest worst
  utl::info FLW 50 [format "port registers: latest %.1f ps after the mean (%s), earliest %.1f ps" \
    $latest $worst $earliest]
  set swapped 0
  set tried {}
  while {$latest > $limit} {
    set gained 0
    foreach inst_name [lreverse [clock_buffers $worst]] {
      if {[dict exists $tried $inst_name]} continue
      dict set tried $inst_name 1
      set inst [get_cells $inst_name]
      set master [get_property $inst ref_name]
      set twin [faster_twin $master]
      if {$twin eq ""} continue
      set setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
      set hold [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
      set slews [sta::max_slew_violation_count]
      set caps [sta::max_capacitance_violation_count]
      replace_cell $inst $twin
      lassign [port_deviation $ports] mean_after latest_after earliest_after worst_after
      if {$latest_after >= $latest || $earliest_after < -$limit || \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] < min($setup, $setup_margin) || \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] < min($hold, $hold_margin) || \
        [sta::max_slew_violation_count] > $slews || [sta::max_capacitance_violation_count] > $caps} {
        replace_cell $inst $master
        continue
      }
      incr swapped
      set gained 1
      lassign [list $mean_after $latest_after $earliest_after $worst_after] mean latest earliest worst
      break
    }
    if {!$gained} break
  }
  utl::info FLW 51 [format "%d threshold swaps for port registers, latest %.1f ps after the mean (%s)" \
    $swapped $latest $worst]
  return $latest
}

# NOTHING TO MEND
# With timing met at both corners and no slew or capacitance miss, the ECO has no work
# that sign-off would see. It is not run, because its incremental route is judged by
# markers, and the router already counts 290 on the detailed route of the shard of run
# S11 once it is read again, where the routing stage and sign-off's DRC counted none.
# Port registers count only where ECO_PORT_SKEW is set.
set port_skew_met 1
if {$::env(ECO_PORT_SKEW) > 0} {
  set ports {}
  foreach name [clk_port_registers] {
    dict set ports $name 1
  }
  set port_skew_met [expr {[lindex [port_deviation $ports] 1] <= $::env(ECO_PORT_SKEW)}]
}
if {$round == 1 && [timing_met [dict get $history before]] && [sta::max_slew_violation_count] == 0 && \
  [sta::max_capacitance_violation_count] == 0 && $port_skew_met} {
  keep_input $input $markers_path "ECO not run: timing met, port registers within their limit and no\
    slew or capacitance miss at its input"
  exit
}

set places [cell_places $block]
set pins [net_pins $block]

# REPAIR
# Every net that repair leaves alone is timed on its extracted parasitics. A net that it
# adds has no parasitics until extraction (EST-0027), and the ECO margins cover those.
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fill [list {*}[$inst getLocation] [$inst getOrient]] [footprint $master]
  }
}
# The swaps run before the incremental global route, while every net is timed on its
# extracted parasitics, which a swap leaves valid. Run after repair, inside the
# incremental global route, they crashed OpenROAD (signal 11) twice on T12's top.
setup_by_threshold $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
if {$::env(ECO_PORT_SKEW) > 0} {
  port_skew_by_threshold $::env(ECO_PORT_SKEW) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
}
hold_by_threshold $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# PLACEMENT OF NEW AND RESIZED CELLS
# Every other cell is locked, so that legalization moves only the cells that repair
# changed. A cell resized to its own footprint is locked too, since it needs no move.
set locked {}
set reshaped {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $places $name]} {
    incr added
    dict set reshaped $name 1
    continue
  }
  set old_master [lindex [dict get $places $name] 0]
  if {$old_master ne [$master getName]} {
    incr resized
    if {[footprint [[ord::get_db] findMaster $old_master]] ne [footprint $master]} {
      dict set reshaped $name 1
      continue
    }
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
foreach name [dict keys $places] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} continue
  if {[lrange [dict get $places $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    dict set reshaped $name 1
  }
}

# NETS TO ROUTE AGAIN
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set again [expr {![dict exists $pins $name] || [dict get $pins $name] ne [pins_of $net]}]
  foreach pin [$net getITerms] {
    if {[dict exists $reshaped [[$pin getInst] getName]]} {
      set again 1
    }
  }
  if {$again || $net in $marker_list} {
    lappend rerouted $net
  }
}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# FILL
# Fill is placed again as in the routing stage. A gap beside a swapped cell may take the
# other flavour, which the router sees as the same cell, so only fill of another
# footprint counts as changed.
filler_placement -prefix FILL_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
set fill_changed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} continue
  set place [list {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $fill $place] || [dict get $fill $place] ne [footprint $master]} {
    incr fill_changed
  }
}
check_placement -verbose
global_connect

# ROUTE
# With no net to route again and the fill as it was, the wires are those of the input
# database, and so are its markers.
if {![llength $rerouted] && !$fill_changed} {
  set violations 0
  if {$markers_path ne ""} {
    set violations $markers
    if {$markers_path ne "$build/5_3_eco_drc.rpt"} {
      file copy -force $markers_path $build/5_3_eco_drc.rpt
    }
  } else {
    close [open $build/5_3_eco_drc.rpt w]
  }
  set access_nets {}
  utl::info FLW 39 "ECO round $round changed no wire and no fill cell; detailed route skipped"
} else {
  set arguments [list -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $build/5_3_eco_drc.rpt \
    -verbose 1]
  set markers_read [router_markers $build/$input.odb $build/5_3_eco_input_markers.rpt]
  lassign [route $block $arguments] violations access_nets
}
if {![design_is_routed]} {
  utl::error FLW 36 "some nets are not routed"
}
foreach {key value} [list added $added resized $resized removed $removed moved $moved \
  rerouted [llength $rerouted] access [llength $access_nets] fill $fill_changed] {
  dict incr history $key $value
}
utl::info FLW 37 "ECO round $round: $added cells added, $resized resized, $removed removed,\
  [llength $rerouted] nets routed again, $violations markers"

# The database is written before extraction, which drops the router's patches.
write_db $build/5_3_eco_round.odb

# An ECO whose route leaves more markers than its input had, both counted by the
# router's check of the database read again, is not kept: the input database stands as
# the stage's result, and the report says so.
if {[info exists markers_read]} {
  set markers_after [router_markers $build/5_3_eco_round.odb $build/5_3_eco_markers.rpt]
  utl::info FLW 43 "router's check: $markers_read markers on $input.odb, $markers_after after ECO round $round"
  dict set history checked [list $markers_read $markers_after]
  if {$markers_after > $markers_read} {
    keep_input $input $markers_path "ECO round $round not kept: the router's check counts\
      $markers_after markers after it, $markers_read on its input"
    exit
  }
}
file rename -force $build/5_3_eco_round.odb $build/5_3_eco.odb
extract $build/5_3_eco.spef

# SECOND ROUND
# Only a timing miss brings a second round. Markers that the router's own passes left
# are counted, because a further round costs a full pass of the router for them.
if {$round == 1 && ![timing_met [timing_summary]]} {
  set ::env(ECO_ROUND) 2
  set ::env(ECO_HISTORY) $history
  exec openroad -exit -no_init -threads [ord::thread_count] flow/eco.tcl >@ stdout 2>@ stderr
  exit
}

# REPORT
set figures {}
dict for {corner slacks} [dict get $history before] {
  dict set figures "$corner before ECO" \
    [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" {*}$slacks]
}
dict set figures "ECO rounds" $round
dict set figures "ECO margins" "setup $::env(ECO_SETUP_MARGIN) ps, hold $::env(ECO_HOLD_MARGIN) ps"
dict set figures "cells added" [dict get $history added]
dict set figures "cells resized" [dict get $history resized]
dict set figures "cells removed" [dict get $history removed]
dict set figures "cells moved" [dict get $history moved]
dict set figures "nets routed again" [dict get $history rerouted]
dict set figures "nets routed again after DRT-1231" [dict get $history access]
dict set figures "fill cells placed anew" [dict get $history fill]
dict set figures "markers before" [dict get $history markers]
if {[dict exists $history checked]} {
  dict set figures "router's check before and after" [dict get $history checked]
}
dict set figures "detailed route violations" $violations
dict set figures "antenna violations" [check_antennas]
write_route_report 5_3_eco $figures
check_constraints
