# ----------------------------------------------------------------------------
# report_power_estimate.tcl    Power at TT with default activity
# ----------------------------------------------------------------------------

foreach name {INPUT_DB TYPICAL_LIB_FILES SDC_FUNC SET_RC_TCL CORE_PERIOD OUTPUT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "report_power_estimate: $name is not set (Makefile or the environment)"
  }
}

# The sign-off takes its activity from the workload run. This estimate takes
# OpenSTA's default input activity, so it compares trials and grades only.
read_db $::env(INPUT_DB)
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
source $::env(SET_RC_TCL)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "routed extraction"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set report [open $::env(OUTPUT_REPORT) a]
puts $report ""
puts $report [format "Power estimate at TT, default activity, %s, %s ps" $parasitics $::env(CORE_PERIOD)]
close $report
report_power -digits 4 >> $::env(OUTPUT_REPORT)
