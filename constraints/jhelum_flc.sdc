# Modes: func and shift are the sign-off modes. The flow reads merged, which has the
# func clocks and leaves scan_en and test_mode free, so that placement and repair also
# see the shift paths and the registers behind the clock gates.
set mode func
foreach name {SIGNOFF_MODE SDC_MODE} {
  if {[info exists ::env($name)]} {
    set mode $::env($name)
    break
  }
}
if {$mode ni {func shift merged}} {
  error "jhelum_flc.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# CLOCKS
set core_period [expr {$shift ? 10000.0 : 800.0}]
set fabric_period [expr {$shift ? 10000.0 : 2000.0}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# TEST CONTROLS
set test_ports [get_ports {scan_en test_mode}]
# Holds every scan flop on its functional input, every clock gate on its enable and the
# lookup handshakes free of the test gating.
if {$mode eq "func"} {
  set_case_analysis 0 $test_ports
}
# Holds every scan flop on SI, every clock gate open and the lookup handshakes low for
# the shift.
if {$shift} {
  set_case_analysis 1 $test_ports
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
# The shard views exist for slow, typical and fast, so the shards take the common derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# Each budget is the share of the period taken outside the block. The handshake that
# runs against an interface (key_ready, wc_ready, res_ready) takes that interface's
# budget. In the shift mode every port gets half the period of its clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set half_core [expr {0.5 * $core_period}]
set half_fabric [expr {0.5 * $fabric_period}]

proc set_port_budget {clock budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $budget $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# CLK: KEYS FROM THE PARSER
set_port_budget $core [expr {$shift ? $half_core : 320}] \
  [get_ports {key_valid key_data[*]}] [get_ports key_ready]

# CLK: WILDCARD RESULTS
set_port_budget $core [expr {$shift ? $half_core : 400}] \
  [get_ports {wc_valid wc_hit wc_action[*]}] [get_ports wc_ready]

# CLK: MERGED RESULTS
set_port_budget $core [expr {$shift ? $half_core : 360}] \
  [get_ports res_ready] [get_ports {res_valid res_action[*] res_src[*]}]

# HCLK: AHB-LITE
set_port_budget $fabric [expr {$shift ? $half_fabric : 1000}] \
  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}] \
  [get_ports {hreadyout hresp hrdata[*]}]

# SCAN
# Chains 0 to 10 run on clk and chain 11 on hclk. The scan ports carry data only in the
# shift mode, where they get half the period of their clock. In the other modes scan_en
# holds every flop on its functional input, so the ports get a token 5% outside. A quarter
# left the run from the far shards to the south edge 98 ps short after global route (run T4).
set scan_share [expr {$shift ? 0.5 : 0.05}]
set_port_budget $core [expr {$scan_share * $core_period}] \
  [get_ports {scan_in[10:0]}] [get_ports {scan_out[10:0]}]
set_port_budget $fabric [expr {$scan_share * $fabric_period}] \
  [get_ports {scan_in[11]}] [get_ports {scan_out[11]}]

# MERGED MODE TEST CONTROLS
# scan_en and test_mode switch only between shift sequences, so the merged mode bounds
# their paths in both domains by the 10 ns shift period instead of one core cycle.
if {$mode eq "merged"} {
  set_port_budget $core 0 $test_ports {}
  set_max_delay 10000 -from $test_ports
}

# RESETS
# rst_n and hresetn are asserted asynchronously and enter through two-flop synchronizers
# in their own domains. The AHB port also samples hresetn directly, whose release follows
# an hclk edge. Each reset gets one period of its clock to reach its flops and no hold
# check, because an edge that comes late or early is only sampled a cycle later or sooner.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports hresetn]
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $fabric_period
set_false_path -hold -from [get_ports hresetn]

# CROSSINGS BETWEEN CLK AND HCLK
# The command and status queues pass Gray pointers, and the reset bridges pass their
# indications and acknowledges, each bit through a flc_sync pair. A queue entry is read
# only after its pointer has passed that pair, so no path needs a hold check. The bound
# of one core period keeps the pointer bits within one step of each other and every
# entry settled before its pointer can be seen.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
