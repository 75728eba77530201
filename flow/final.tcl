# ----------------------------------------------------------------------------
# final.tcl    Final database, netlist, abstract, SDC and parasitics
# ----------------------------------------------------------------------------

foreach name {INPUT_DB OUTPUT_DB REPORT_DIR SLOW_LIB_FILES FAST_LIB_FILES SDC_FUNC SET_RC_TCL
              RCX_RULES PHYSICAL_CELLS FINAL_NETLIST FINAL_DEF FINAL_LEF FINAL_SDC FINAL_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "final: $name is not set (flow/settings.mk or the environment)"
  }
}
file mkdir $::env(REPORT_DIR)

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

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

global_connect

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_db  $::env(OUTPUT_DB)
write_def $::env(FINAL_DEF)

set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach pattern $::env(PHYSICAL_CELLS) {
    if {[string match $pattern [$master getName]]} {
      lappend physical [$master getName]
      break
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(FINAL_NETLIST)
write_abstract_lef -bloat_occupied_layers $::env(FINAL_LEF)
write_sdc -no_timestamp $::env(FINAL_SDC)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the SPEF serves both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FINAL_SPEF)
read_spef -corner slow $::env(FINAL_SPEF)
read_spef -corner fast $::env(FINAL_SPEF)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]
set hold_tns  [sta::total_negative_slack -min -corner fast]

set cells   0
set slvt    0
set fill    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[lsearch -exact $physical [$master getName]] >= 0} {
    incr fill
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set report_file $::env(REPORT_DIR)/final.rpt
set report [open $report_file w]
puts $report [format "cells                      %d" $cells]
puts $report [format "physical_cells             %d" $fill]
puts $report [format "slvt_pct                   %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "setup_wns_slow_ps          %.1f" $setup_wns]
puts $report [format "setup_tns_slow_ps          %.1f" $setup_tns]
puts $report [format "hold_wns_fast_ps           %.1f" $hold_wns]
puts $report [format "hold_tns_fast_ps           %.1f" $hold_tns]
puts $report ""
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file

puts [format "final: setup WNS %.1f TNS %.1f ps (slow), hold WNS %.1f TNS %.1f ps (fast)" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
