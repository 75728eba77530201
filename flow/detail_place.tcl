# ----------------------------------------------------------------------------
# detail_place.tcl    Repair, legal placement and placement reports
# ----------------------------------------------------------------------------

foreach name {INPUT_DB OUTPUT_DB REPORT_DIR SLOW_LIB_FILES SDC_FUNC SET_RC_TCL
              DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
              SLEW_MARGIN CAP_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "detail_place: $name is not set (flow/settings.mk or the environment)"
  }
}
file mkdir $::env(REPORT_DIR)

# Placement is timed at the slow corner alone. A second corner made each
# repair move several times slower, and hold waits for the clock tree.
read_db $::env(INPUT_DB)
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_sdc $::env(SDC_FUNC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Function mode holds scan_en and test_mode by case analysis, which hides
# their nets from repair, with scan_en alone on 7,590 pins. Shift mode
# switches them, so repair runs with the case analysis lifted.
set cells_before [llength [[ord::get_db_block] getInsts]]
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
set repair_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
estimate_parasitics -placement

# Setup only, with the grade's margin where it sets one
if {[info exists ::env(PLACE_SETUP_MARGIN)] && $::env(PLACE_SETUP_MARGIN) ne ""} {
  repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100
} else {
  repair_timing -setup -repair_tns 100
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Buffers from repair join the supply nets
global_connect

write_db $::env(OUTPUT_DB)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Slack is taken at the slow corner with ideal clocks, and with the derates
# and uncertainty that the SDC sets.
set block       [ord::get_db_block]
set core        [$block getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy]}]
set cell_area   0.0
set cell_count  0
set slvt_count  0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  if {![[$inst getMaster] isBlock]} {
    incr cell_count
  }
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt_count
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set die         [$block getDieArea]
set wns         [sta::worst_slack -max -corner slow]
set tns         [sta::total_negative_slack -max -corner slow]
set group_slack {}
foreach group [lsort [sta::path_group_names]] {
  if {$group ni {clk_core clk_reg asynchronous}} {
    continue
  }
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -path_group $group] {
    lappend group_slack $group [sta::format_time [$path_end slack] 1]
  }
}

# Overflow estimate from a global route that is not kept
set congestion_file $::env(REPORT_DIR)/detail_place_congestion.rpt
tee -file $congestion_file -quiet {
  global_route -allow_congestion -congestion_iterations 30 -verbose
}
set congestion [open $congestion_file]
set overflow ""
foreach line [split [read $congestion] "\n"] {
  regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
}
close $congestion
if {$overflow eq ""} {
  error "detail_place: no total overflow in $congestion_file"
}

set report_file $::env(REPORT_DIR)/detail_place.rpt
set report [open $report_file w]
puts $report [format "die_um                     %.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $report [format "cells                      %d" $cell_count]
puts $report [format "design_repair_buffers      %d" $repair_buffers]
puts $report [format "utilization_pct            %.2f" $utilization]
puts $report [format "slvt_pct                   %.1f" [expr {100.0 * $slvt_count / $cell_count}]]
puts $report [format "setup_wns_slow_ps          %.1f" $wns]
puts $report [format "setup_tns_slow_ps          %.1f" $tns]
puts $report [format "grt_overflow               %d" $overflow]
foreach {group slack} $group_slack {
  puts $report [format "%-26s %s" setup_wns_${group}_ps $slack]
}
puts $report ""
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file

puts [format "detail_place: utilization %.2f%%, WNS %.1f ps, TNS %.1f ps at the slow corner, overflow %d" \
  $utilization $wns $tns $overflow]
