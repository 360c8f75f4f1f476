# PORT REGISTERS AGAINST THE MEAN
# A stage of the top between the tree and global route. Sign-off holds every register on
# a port path within 40 ps of the mean clk register arrival (5% of the period). The tree
# stage balances each tap's delay chain to the shard target with placement parasitics,
# and at global route the eight scan tail flops by the south pins came out 46.2 ps after
# the mean (run T11, late arrivals at the slow corner); T9's sign-off had found them
# 40.4 ps after it. Global route predicts the extracted layout within a few ps, so the
# level is routed globally here as in the next stage, and a tap whose latest port
# register lies more than BALANCE_LIMIT ps after the mean loses buffers from the head of
# its delay chain. Taps whose port registers are early are only reported. The edits are
# made after all timing, since within this session's incremental route the next repair
# stopped with EST-0104; the global route stage starts afresh from the result.

source flow/common.tcl
load_corners $build/4_1_cts.odb
set_dont_use $::env(DONT_USE)
source flow/global_route_setup.tcl
global_route -congestion_iterations 30 -allow_congestion
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_constraints

proc late_arrival {pin_name} {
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

# The tap whose route buffers lead to an instance's clock pin, or "" for none.
proc tap_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[regexp {^clock_tap_(.+)_\d+$} [$source getName] -> tap]} {
      return $tap
    }
    set input [$source findITerm A]
    if {$input eq "NULL"} {
      set input [$source findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Registers of the clk domain that an input port reaches or that reach an output port.
# Scan and test inputs are left out; the scan outputs are not.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_in|scan_en|test_mode)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
  set names {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[string first / $name] > 0} {
      dict set names [string range $name 0 [expr {[string last / $name] - 1}]] 1
    }
  }
  return [dict keys $names]
}

proc arrivals {} {
  sta::worst_slack_cmd max
  set result {}
  foreach cell [all_registers -clock clk -cells] {
    set name [get_full_name $cell]
    set arrival [late_arrival $name/CLK]
    if {$arrival ne ""} {
      dict set result $name $arrival
    }
  }
  return $result
}

# {tap {latest earliest register}} of the port registers, against the mean.
proc port_spread {arrivals ports} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set block [ord::get_db_block]
  set spread {}
  foreach name $ports {
    if {![dict exists $arrivals $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 50 "no instance $name"
    }
    set tap [tap_of $inst]
    set deviation [expr {[dict get $arrivals $name] - $mean}]
    if {![dict exists $spread $tap]} {
      dict set spread $tap [list $deviation $deviation $name]
    }
    lassign [dict get $spread $tap] latest earliest worst
    if {$deviation > $latest} {
      set latest $deviation
      set worst $name
    }
    dict set spread $tap [list $latest [expr {min($earliest, $deviation)}] $worst]
  }
  return [list $mean $spread]
}

# Takes the head buffer out of a tap's delay chain: the chain's input net then drives
# the next buffer. Returns 0 when the chain is empty.
proc shorten_chain {tap} {
  set head [chain_head $tap]
  if {$head eq ""} {
    return 0
  }
  set input [[$head findITerm A] getNet]
  set output [[$head findITerm Y] getNet]
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $head} {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $output
  return 1
}

# The chain's first buffer, which has the highest number, and the chain's length.
proc chain_head {tap {length_only 0}} {
  set head ""
  set highest -1
  set count 0
  set pattern "^clock_delay_${tap}_(\\d+)\$"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> index]} {
      incr count
      if {$index > $highest} {
        set highest $index
        set head $inst
      }
    }
  }
  return [expr {$length_only ? $count : $head}]
}

# Delay of one chain buffer: from the head's input to the chain's end, by buffer.
proc chain_step {tap} {
  set head [chain_head $tap]
  set length [chain_head $tap 1]
  if {$head eq "" || $length < 2} {
    return 0
  }
  set last [[ord::get_db_block] findInst clock_delay_${tap}_0]
  set start [late_arrival [$head getName]/A]
  set end [late_arrival [$last getName]/Y]
  return [expr {($end - $start) / $length}]
}

# Each tap loses as many buffers as bring its latest port register to half the limit
# after the mean, by the measured delay of its buffers.
set balance_limit $::env(BALANCE_LIMIT)
set ports [port_registers]
lassign [port_spread [arrivals] $ports] mean spread
set file [open $build/4_2_balance.rpt w]
puts $file [format "port registers %d, mean clk register arrival %.1f ps (slow, late, global route)" \
  [llength $ports] $mean]
set removed 0
dict for {tap entry} $spread {
  lassign $entry latest earliest worst
  set line [format "tap %s: port registers %.1f to %.1f ps from the mean (latest %s)" \
    [expr {$tap eq "" ? "none" : $tap}] $earliest $latest $worst]
  if {$tap ne "" && $latest > $balance_limit} {
    set step [chain_step $tap]
    if {$step <= 0} {
      utl::error FLW 53 "tap $tap lies $latest ps after the mean and has no delay chain to shorten"
    }
    set count [expr {min([chain_head $tap 1], int(ceil(($latest - $balance_limit / 2.0) / $step)))}]
    for {set i 0} {$i < $count} {incr i} {
      shorten_chain $tap
    }
    incr removed $count
    append line [format ", %d delay buffers of %.1f ps taken out" $count $step]
  }
  utl::info FLW 51 $line
  puts $file $line
}
puts $file "delay buffers taken out $removed"
close $file
write_db $build/4_2_balance.odb
