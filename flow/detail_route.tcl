# ----------------------------------------------------------------------------
# detail_route.tcl    Fill, antenna check and detailed routing
# ----------------------------------------------------------------------------

foreach name {INPUT_DB OUTPUT_DB REPORT_DIR WORK_DIR SLOW_LIB_FILES FAST_LIB_FILES SDC_FUNC
              SET_RC_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FILL_CELLS
              DETAIL_ROUTE_ITERATIONS ANTENNA_REPAIR_ROUNDS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "detail_route: $name is not set (flow/settings.mk or the environment)"
  }
}
file mkdir $::env(REPORT_DIR) $::env(WORK_DIR)

read_db $::env(INPUT_DB)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "detail_route: $::env(INPUT_DB) holds no global routes"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill and decap go in ahead of the router, so that it routes round their
# pins and no later cell can meet a finished wire
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Antennas on the global routes
# ----------------------------------------------------------------------------

# The technology LEF carries no antenna rules for this kit, so the check is
# expected to find nothing. Repair runs only where it does find a net.
set antenna_report $::env(REPORT_DIR)/detail_route_antennas.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
set antenna_rounds 0
while {$antenna_nets > 0 && $antenna_rounds < $::env(ANTENNA_REPAIR_ROUNDS)} {
  repair_antennas -iterations 3
  check_placement -verbose
  incr antenna_rounds
  set antenna_nets [check_antennas -report_file $antenna_report]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $::env(REPORT_DIR)/detail_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -output_maze $::env(WORK_DIR)/detail_route_maze.log \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -drc_report_iter_step 10 \
  -verbose 1

set antenna_nets_routed [check_antennas -report_file $antenna_report]

set violations 0
if {[file exists $drc_report]} {
  set drc [open $drc_report]
  foreach line [split [read $drc] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
      incr violations
    }
  }
  close $drc
}

write_db $::env(OUTPUT_DB)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set cells 0
set fill  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  } elseif {![[$inst getMaster] isBlock]} {
    incr cells
  }
}

set report_file $::env(REPORT_DIR)/detail_route.rpt
set report [open $report_file w]
puts $report [format "cells                      %d" $cells]
puts $report [format "fill_cells                 %d" $fill]
puts $report [format "antenna_nets_global_route  %d" $antenna_nets]
puts $report [format "antenna_repair_rounds      %d" $antenna_rounds]
puts $report [format "antenna_nets_routed        %d" $antenna_nets_routed]
puts $report [format "router_violations          %d" $violations]
close $report
report_design_area >> $report_file

puts [format "detail_route: %d router violations, %d antenna nets" $violations $antenna_nets_routed]

# Remaining violations are left to the ECO stage and to sign-off, so the
# routed database is kept rather than lost to a failed stage
if {$violations > 0} {
  puts "detail_route: $violations violations remain, see $drc_report"
}
