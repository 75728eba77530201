# ----------------------------------------------------------------------------
# kinneret_lbt_func.sdc    Function mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The core period is the grade's, from CORE_PERIOD in ps
create_clock -name clk_core -period $::env(CORE_PERIOD) [get_ports clk_core]
create_clock -name clk_reg  -period 4000                [get_ports clk_reg]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Function mode: scan shift off and clock gates under their enables
set_case_analysis 0 [get_ports scan_en]
# Function mode: test mode off
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] kinneret_lbt_common.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Scan ports carry nothing in function mode, and the tester holds them still.
# They take the sensing interface's 375 ps, so that their paths stay timed.
# Chain 11 holds the register clock domain.
set core_chains        {0 1 2 3 4 5 6 7 8 9 10}
set core_scan_in       [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out      [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set register_scan_in   [get_ports {scan_in[11]}]
set register_scan_out  [get_ports {scan_out[11]}]

set_input_delay  -max 375 {*}$core_edge     $core_scan_in
set_input_delay  -min 0   {*}$core_edge     $core_scan_in
set_output_delay -max 375 {*}$core_edge     $core_scan_out
set_output_delay -min 0   {*}$core_edge     $core_scan_out
set_input_delay  -max 375 {*}$register_edge $register_scan_in
set_input_delay  -min 0   {*}$register_edge $register_scan_in
set_output_delay -max 375 {*}$register_edge $register_scan_out
set_output_delay -min 0   {*}$register_edge $register_scan_out
