# ----------------------------------------------------------------------------
# report_accumulator.tcl    Accumulator loop worst path at the slow corner
# ----------------------------------------------------------------------------

foreach name {INPUT_DB SLOW_LIB_FILES SET_RC_TCL SDC_FUNC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "report_accumulator: $name is not set (flow/settings.mk or the environment)"
  }
}
foreach name {INPUT_DB SDC_FUNC} {
  if {![file readable $::env($name)]} {
    error "report_accumulator: $name ($::env($name)) cannot be read"
  }
}
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
  if {![file readable $spef]} {
    error "report_accumulator: SPEF ($spef) cannot be read"
  }
}

# ACCUMULATOR_PATTERN and CLOCK_PERIOD_PS replace the register names and the
# core clock's period, so that the count and the slack are seen to fail
set pattern {u_subband_energy.energy_accumulator*}
if {[info exists ::env(ACCUMULATOR_PATTERN)] && $::env(ACCUMULATOR_PATTERN) ne ""} {
  set pattern $::env(ACCUMULATOR_PATTERN)
}
set period ""
if {[info exists ::env(CLOCK_PERIOD_PS)] && $::env(CLOCK_PERIOD_PS) ne ""} {
  set period $::env(CLOCK_PERIOD_PS)
}

# Four accumulators of 36 bits, from the specification's Subband energy
# section
set accumulators     4
set accumulator_bits 36
set expected_bits    [expr {$accumulators * $accumulator_bits}]

read_db $::env(INPUT_DB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
source $::env(SET_RC_TCL)

# ----------------------------------------------------------------------------
# Accumulator registers
# ----------------------------------------------------------------------------

set registers [get_cells -quiet $pattern]
if {[llength $registers] == 0} {
  puts "report_accumulator: no register matches $pattern"
  puts "ACCUMULATOR LOOP FAIL"
  exit 1
}

# Every bit of the vector once, whatever suffix synthesis gave it
set bits {}
foreach register $registers {
  if {[regexp {energy_accumulator\[(\d+)\]} [get_full_name $register] -> bit]} {
    lappend bits $bit
  }
}
set bits [lsort -integer -unique $bits]
set complete [expr {[llength $registers] == $expected_bits && [llength $bits] == $expected_bits
                    && [lindex $bits 0] == 0 && [lindex $bits end] == $expected_bits - 1}]
set endpoints [get_pins -quiet -of_objects $registers -filter "name == D"]
puts [format "report_accumulator: %d registers match %s, %d distinct bits, %d data pins, expected %d x %d" \
  [llength $registers] $pattern [llength $bits] [llength $endpoints] $accumulators $accumulator_bits]
if {!$complete || [llength $endpoints] != $expected_bits} {
  puts "report_accumulator: the registers found are not the $accumulators accumulators of $accumulator_bits bits"
  puts "ACCUMULATOR LOOP FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Parasitics come first, since the SDC takes port budgets from the clocks'
# mean arrival. A SPEF is read again after the SDC, so that no port load set
# there is timed without it.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  if {![grt::have_routes]} {
    error "report_accumulator: $::env(INPUT_DB) holds no global routes and no SPEF is given"
  }
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {$period ne ""} {
  create_clock -name clk_core -period $period [get_ports clk_core]
  puts "report_accumulator: clk_core period overridden to $period ps"
}
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
}

# ----------------------------------------------------------------------------
# Loop timing
# ----------------------------------------------------------------------------

puts "report_accumulator: parasitics from the $parasitics"
puts [format "report_accumulator: clk_core period %.1f ps" [get_property [get_clocks clk_core] period]]

set path_ends [find_timing_paths -from $registers -to $endpoints -path_delay max -group_path_count 1]
if {[llength $path_ends] == 0} {
  puts "report_accumulator: no timed path from the accumulators to themselves"
  puts "ACCUMULATOR LOOP FAIL"
  exit 1
}
set slack [get_property [lindex $path_ends 0] slack]
if {![string is double -strict $slack] || abs($slack) > 1e6} {
  puts "report_accumulator: the loop is not constrained (slack $slack)"
  puts "ACCUMULATOR LOOP FAIL"
  exit 1
}

report_checks -from $registers -to $endpoints -path_delay max -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1

puts [format "accumulator_loop_slack_ps %.1f" $slack]
if {$slack < 0} {
  puts "ACCUMULATOR LOOP FAIL"
  exit 1
}
puts "ACCUMULATOR LOOP PASS"
