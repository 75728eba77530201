# ----------------------------------------------------------------------------
# kinneret_lbt_shift.sdc    Scan shift mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates held open
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] kinneret_lbt_common.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 10 hold the core clock domain and chain 11 the register clock
# domain.
set core_chains        {0 1 2 3 4 5 6 7 8 9 10}
set core_scan_in       [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out      [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set register_scan_in   [get_ports {scan_in[11]}]
set register_scan_out  [get_ports {scan_out[11]}]

set_input_delay  -max 3000 {*}$core_edge     $core_scan_in
set_input_delay  -min 0    {*}$core_edge     $core_scan_in
set_output_delay -max 3000 {*}$core_edge     $core_scan_out
set_output_delay -min 0    {*}$core_edge     $core_scan_out
set_input_delay  -max 3000 {*}$register_edge $register_scan_in
set_input_delay  -min 0    {*}$register_edge $register_scan_in
set_output_delay -max 3000 {*}$register_edge $register_scan_out
set_output_delay -min 0    {*}$register_edge $register_scan_out
