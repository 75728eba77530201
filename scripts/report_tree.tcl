# ----------------------------------------------------------------------------
# report_tree.tcl    Clock tree and hold repair figures of a database
# ----------------------------------------------------------------------------

foreach name {INPUT_DB REPORT_FILE CTS_WIRE_LAYER SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES SDC_FUNC SET_RC_TCL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "report_tree: $name is not set (flow/settings.mk or the environment)"
  }
}

read_db $::env(INPUT_DB)
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Extracted parasitics where given, else the global route's estimate, else
# placement's with the tree's wires on the clock layer
set block [ord::get_db_block]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(SPEF)
  }
  set parasitics extracted
} elseif {[llength [$block getNets]] > 0 && [[lindex [$block getNets] 0] getGuides] ne ""} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics placement
}

source [file join [file dirname [info script]] .. flow hold_classes.tcl]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set cells         0
set hold_buffers  0
set clock_buffers 0
set srams         {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    continue
  }
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]
      || [string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  incr cells
  switch -glob [$inst getName] {
    hold*     { incr hold_buffers }
    clkbuf*   -
    clkload*  -
    delaybuf* { incr clock_buffers }
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late arrivals are the slow corner's and early ones the fast corner's,
# since a pin's arrival property takes the worst over the corners
proc flop_arrivals {clock property} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} {
      continue
    }
    lappend arrivals [get_property $pin $property]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set report_file $::env(REPORT_FILE)
set report [open $report_file w]
puts $report [format "database                    %s" [file tail $::env(INPUT_DB)]]
puts $report [format "parasitics                  %s" $parasitics]
puts $report [format "cells                       %d" $cells]
puts $report [format "hold_buffers                %d" $hold_buffers]
puts $report [format "clock_buffers               %d" $clock_buffers]
foreach clock {clk_core clk_reg} {
  set late  [flop_arrivals $clock arrival_max_rise]
  set early [flop_arrivals $clock arrival_min_rise]
  puts $report [format "%-27s %.1f" insertion_${clock}_slow_ps [mean_clock_arrival $clock slow]]
  puts $report [format "%-27s %.1f" insertion_${clock}_fast_ps [mean_clock_arrival $clock fast]]
  puts $report [format "%-27s %.1f" flop_skew_${clock}_slow_ps [spread $late]]
  puts $report [format "%-27s %.1f" flop_skew_${clock}_fast_ps [spread $early]]
}
puts $report [format "setup_wns_slow_ps           %.1f" [sta::worst_slack -max -corner slow]]
puts $report [format "hold_wns_fast_ps            %.1f" [sta::worst_slack -min -corner fast]]

# SRAM clock arrival against the flops that write it, early at FF
foreach inst $srams {
  set registers [input_register_clocks $inst]
  set name      [hold_sta_name [$inst getName]]
  puts $report [format "sram_clock_fast_ps          %s %.1f, its %d flops %.1f" $name \
    [get_property [get_pins $name/clk] arrival_min_rise] [llength $registers] \
    [mean [lmap pin $registers {get_property [get_pins $pin] arrival_min_rise}]]]
}

# ----------------------------------------------------------------------------
# Clock power
# ----------------------------------------------------------------------------

# Default activities at TT. Only the clock row is read, whose activity the
# clocks set. The sign-off command's figure, with the bench's activity,
# stands for the design.
close $report
report_power -corner typical -digits 3 >> $report_file
puts "report_tree: [file tail $::env(INPUT_DB)], $hold_buffers hold buffers"
