source flow/common.tcl
source flow/route_common.tcl

load_corners $build/5_3_eco.odb

# PLACEMENT
# The rows were filled ahead of detailed routing, so nothing may be placed here.
check_placement -verbose

# SUPPLIES
# Repair buffers, hold buffers, decaps and fillers are joined to the rails here.
global_connect
check_supplies

# UNIQUE NAMES
# A net that bears an instance's name makes the written netlist unreadable to Yosys.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# DATABASE, LAYOUT AND NETLIST
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# PARASITICS AND CONSTRAINTS
extract $build/6_final.spef
set ::clock_tree_built 1
read_constraints
file copy -force $::env(SDC) $build/6_final.sdc

# CHECKS
write_route_report 6_final [dict create "antenna violations" [check_antennas] "routed" [design_is_routed]]
check_constraints
