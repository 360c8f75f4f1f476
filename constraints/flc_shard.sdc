# Modes: func and shift are the sign-off modes. The flow reads merged, which has the
# func clock and leaves scan_en free, so that placement and repair also see the shift
# paths and the registers behind the clock gates.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {func shift merged}} {
  error "flc_shard.sdc: unknown mode $mode"
}

# CLOCK
set period [expr {$mode eq "shift" ? 10000.0 : 800.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
# Holds every scan flop on its functional input and every clock gate on its enable.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Holds every scan flop on SI and every clock gate open for the shift.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# PORT BUDGETS
# Every input goes straight to a register and every output comes from one. The shard
# keeps 40% of the period (320 ps) for the wire between its pin and that register, so
# the top gets the other 60% (480 ps) for its request and response registers and the
# spine between them. In shift mode every port gets half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$mode eq "shift" ? 0.5 * $period : 0.6 * $period}]

# REQUEST
set request [get_ports {req_valid req_grant req_op[*] req_key[*] req_bucket0[*] req_bucket1[*] req_tag[*] req_action[*]}]
set_input_delay {*}$outside -max $budget $request
set_input_delay {*}$outside -min 0 $request

# RESPONSE AND ENGINE
set response [get_ports {rsp_valid rsp_hit rsp_action[*] rsp_tag[*] eng_busy eng_done eng_status[*] eng_slot_req reprobe_req}]
set_output_delay {*}$outside -max $budget $response
set_output_delay {*}$outside -min 0 $response

# RESET
# rst_n is synchronized at the top, so it is an ordinary request-side input here.
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max $budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
# scan_en changes only between shift and capture, at the 10 ns shift period, so the
# merged mode gives its paths twelve 800 ps cycles (9.6 ns) instead of one.
if {$mode eq "merged"} {
  set_multicycle_path -setup 12 -from [get_ports scan_en]
  set_multicycle_path -hold 11 -from [get_ports scan_en]
}
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
