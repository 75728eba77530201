# ----------------------------------------------------------------------------
# kinneret_lbt_common.sdc    Constraints shared by function and shift modes
# ----------------------------------------------------------------------------

# Each mode's file creates the clocks and sets its case analysis before it
# sources this file. The function ports keep their budgets in shift mode,
# where the tester holds them still.

# ----------------------------------------------------------------------------
# Clock margins and derates
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their delays carry twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, which the
# sign-off command's procedures find once the clock tree is built.
set signoff_command [auto_execok signoff]
if {$signoff_command eq ""} {
    error "signoff is not on PATH, so its clock arrival procedures can't be found"
}
set signoff_procedures [file join [file dirname [file dirname [exec readlink -f $signoff_command]]] sdc.tcl]
if {![file readable $signoff_procedures]} {
    error "$signoff_procedures is missing"
}
source $signoff_procedures

set core_edge     [at_mean_arrival clk_core]
set register_edge [at_mean_arrival clk_reg]

# ----------------------------------------------------------------------------
# Sensing input
# ----------------------------------------------------------------------------

set sense_inputs [get_ports {sense_tdata* sense_tvalid sense_tuser sense_tlast}]

set_input_delay  -max 375 {*}$core_edge $sense_inputs
set_input_delay  -min 0   {*}$core_edge $sense_inputs
set_output_delay -max 375 {*}$core_edge [get_ports sense_tready]
set_output_delay -min 0   {*}$core_edge [get_ports sense_tready]

# ----------------------------------------------------------------------------
# TX input and output
# ----------------------------------------------------------------------------

set txin_inputs   [get_ports {txin_tdata* txin_tvalid txin_tlast}]
set txout_outputs [get_ports {txout_tdata* txout_tvalid txout_tlast}]

set_input_delay  -max 470 {*}$core_edge $txin_inputs
set_input_delay  -min 0   {*}$core_edge $txin_inputs
set_output_delay -max 470 {*}$core_edge [get_ports txin_tready]
set_output_delay -min 0   {*}$core_edge [get_ports txin_tready]

set_output_delay -max 375 {*}$core_edge $txout_outputs
set_output_delay -min 0   {*}$core_edge $txout_outputs

# txout_tready is the one input without a register behind it. It drives only
# the load enable of the output registers, because a ready that is registered
# first would lose one beat and repeat the next when it falls for one cycle.
# It keeps the interface's 375 ps.
set_input_delay  -max 375 {*}$core_edge [get_ports txout_tready]
set_input_delay  -min 0   {*}$core_edge [get_ports txout_tready]

# ----------------------------------------------------------------------------
# Status
# ----------------------------------------------------------------------------

set_output_delay -max 515 {*}$core_edge [get_ports {status_valid status_data*}]
set_output_delay -min 0   {*}$core_edge [get_ports {status_valid status_data*}]

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  -max 1800 {*}$register_edge $register_inputs
set_input_delay  -min 0    {*}$register_edge $register_inputs
set_output_delay -max 1800 {*}$register_edge $register_outputs
set_output_delay -min 0    {*}$register_edge $register_outputs

# ----------------------------------------------------------------------------
# Register handshake crossings
# ----------------------------------------------------------------------------

# Bounds come from the function mode periods and hold in shift mode too.
# The core period is the grade's, from CORE_PERIOD in ps.
if {![info exists ::env(CORE_PERIOD)] || ![string is double -strict $::env(CORE_PERIOD)]} {
    error "CORE_PERIOD must give the grade's core clock period in ps"
}
set core_bound      $::env(CORE_PERIOD)
set register_bound  4000

# The request level, its write flag, address and data leave reg_port at one
# register clock edge. The core takes the held request two core edges after
# the level's first sampling edge at the earliest, so a bound of one core
# period on each path leaves the held request a full period to settle.
set request_level    [get_cells u_reg_port.request_level*]
set request_held     [get_cells {u_reg_port.request_write* u_reg_port.request_address*}]
set request_sampler  [get_cells u_reg_bridge.u_request_sync.stage_1*]
set request_capture  [get_cells {u_reg_bridge.bus_write* u_reg_bridge.bus_address*}]

# Request level into its synchronizer
set_max_delay $core_bound -ignore_clock_latency -from $request_level -to $request_sampler
# Request level, no hold check
set_false_path -hold -from $request_level -to $request_sampler

# Held request into the core's bus registers
set_max_delay $core_bound -ignore_clock_latency -from $request_held -to $request_capture
# Held request, no hold check
set_false_path -hold -from $request_held -to $request_capture

# The acknowledge level and the read data leave reg_bridge at one core clock
# edge, and reg_rdata takes its last sample two register edges after the
# level's first sampling edge. One register period on each path leaves the
# read data a full period to settle.
set acknowledge_level    [get_cells u_reg_bridge.acknowledge_level*]
set response_held        [get_cells u_reg_bridge.response_read_data*]
set acknowledge_sampler  [get_cells u_reg_port.u_acknowledge_sync.stage_1*]
set response_capture     [get_cells u_reg_port.reg_rdata*]

# Acknowledge level into its synchronizer
set_max_delay $register_bound -ignore_clock_latency -from $acknowledge_level -to $acknowledge_sampler
# Acknowledge level, no hold check
set_false_path -hold -from $acknowledge_level -to $acknowledge_sampler

# Held read data into reg_rdata
set_max_delay $register_bound -ignore_clock_latency -from $response_held -to $response_capture
# Held read data, no hold check
set_false_path -hold -from $response_held -to $response_capture

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset input is asynchronous. It clears its own domain's reset
# synchronizer, which releases it at a clock edge. rst_core_n also clears the
# acknowledge synchronizer in reg_port at once, so that no acknowledge reaches
# reg_ack while the core is in reset. The input delays only name a launch
# clock, and a bound of one period of that clock keeps every path short.
set_input_delay 0 {*}$core_edge     [get_ports rst_core_n]
set_input_delay 0 {*}$register_edge [get_ports rst_reg_n]

# Core reset input into both synchronizers
set_max_delay $core_bound -ignore_clock_latency -from [get_ports rst_core_n]
# Core reset input, no hold check
set_false_path -hold -from [get_ports rst_core_n]

# Register reset input into its synchronizer
set_max_delay $register_bound -ignore_clock_latency -from [get_ports rst_reg_n]
# Register reset input, no hold check
set_false_path -hold -from [get_ports rst_reg_n]
