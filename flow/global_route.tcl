# ----------------------------------------------------------------------------
# global_route.tcl    Global route, congestion and routed-estimate timing
# ----------------------------------------------------------------------------

foreach name {INPUT_DB OUTPUT_DB REPORT_DIR SLOW_LIB_FILES FAST_LIB_FILES SDC_FUNC SET_RC_TCL
              DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
              GLOBAL_ROUTE_ADJUSTMENT GLOBAL_ROUTE_ITERATIONS SLEW_MARGIN CAP_MARGIN GLOBAL_ROUTE_HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "global_route: $name is not set (flow/settings.mk or the environment)"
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
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)

# Overflow is allowed here so that the congestion report is written, and
# the stage fails below if any remains
set congestion_file $::env(REPORT_DIR)/global_route_congestion.rpt
tee -file $congestion_file -quiet [list \
  global_route -allow_congestion -verbose \
    -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) \
    -congestion_report_file $::env(REPORT_DIR)/global_route_overflow.rpt]

set congestion [open $congestion_file]
set usage_lines {}
set overflow    ""
foreach line [split [read $congestion] "\n"] {
  if {[regexp {^(M\d+|Total)\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*\d+} $line]} {
    lappend usage_lines $line
  }
  regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
}
close $congestion
if {$overflow eq ""} {
  error "global_route: no total overflow in $congestion_file"
}

# ----------------------------------------------------------------------------
# Repair with global-route parasitics
# ----------------------------------------------------------------------------

# The constraints are read with the tree built, so port budgets count from
# each clock's mean arrival with the routed estimate
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Placement repair judged estimated wires. Slew and capacitance are repaired
# again on the routed estimate, with the test ports' case analysis lifted as
# at placement, and the nets that legalisation moves are routed again.
set cells_before [llength [$block getInsts]]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
set route_repair_buffers [expr {[llength [$block getInsts]] - $cells_before}]

# Setup is repaired on the routed estimate where the grade asks for it
set route_setup_cells [llength [$block getInsts]]
if {[info exists ::env(GLOBAL_ROUTE_SETUP_MARGIN)] && $::env(GLOBAL_ROUTE_SETUP_MARGIN) ne ""} {
  repair_timing -setup -setup_margin $::env(GLOBAL_ROUTE_SETUP_MARGIN) -repair_tns 100
}
set route_setup_buffers [expr {[llength [$block getInsts]] - $route_setup_cells}]

# Hold is repaired again on the routed estimate, where the clock nets have
# their global routes in place of the tree stage's estimate on M5
source [file join [file dirname [info script]] hold_classes.tcl]
set hold_endpoints [hold_endpoints fast $::env(GLOBAL_ROUTE_HOLD_MARGIN)]
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}

repair_timing -hold -hold_margin $::env(GLOBAL_ROUTE_HOLD_MARGIN)

set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
set route_hold_buffers [llength $hold_buffers]
write_hold_classes $::env(REPORT_DIR)/global_route_hold_classes.rpt "Global route stage, function mode" \
  $hold_endpoints [hold_buffer_classes $hold_endpoints $hold_buffers] $::env(GLOBAL_ROUTE_HOLD_MARGIN)

global_route -start_incremental
detailed_placement
set incremental_file $::env(REPORT_DIR)/global_route_incremental.rpt
global_route -end_incremental -congestion_report_file $incremental_file
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing with global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]
set hold_tns  [sta::total_negative_slack -min -corner fast]

set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt_count
  }
}

# Routing guides and the supply connections are kept in the database
global_connect

write_db $::env(OUTPUT_DB)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Spread of the late arrival over the flip-flops' clock pins at the slow
# corner, without clock gates and SRAMs
proc flop_skew {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "no flip-flop clock pins for $clock"
  }
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Registers of a clock on paths from the data inputs and to the outputs, as
# their clock pins. A path lists its pins from the end back to the source.
proc port_register_clock_pins {clock} {
  set clock_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  # Each search frees the paths of the one before, so each is read at once
  set found {}
  foreach side {from to} {
    if {$side eq "from"} {
      set path_ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                       -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
      set path_ends [find_timing_paths -to [all_outputs] -path_delay max \
                       -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    foreach path_end $path_ends {
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port] || ![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> instance]} {
          continue
        }
        if {[dict exists $clock_pins $instance/CLK]} {
          dict set found $instance/CLK [dict get $clock_pins $instance/CLK]
          break
        }
      }
    }
  }
  return [dict values $found]
}

# Largest distance in ps of a port register's clock arrival from the mean
proc port_skew {clock_pins mean} {
  set worst 0.0
  foreach pin $clock_pins {
    set worst [expr {max($worst, abs([get_property $pin arrival_max_rise] - $mean))}]
  }
  return $worst
}

set report_file $::env(REPORT_DIR)/global_route.rpt
set report [open $report_file w]
puts $report [format "cells                      %d" $cell_count]
puts $report [format "slvt_pct                   %.1f" [expr {100.0 * $slvt_count / $cell_count}]]
puts $report [format "grt_overflow               %d" $overflow]
puts $report [format "route_repair_buffers       %d" $route_repair_buffers]
puts $report [format "route_setup_buffers        %d" $route_setup_buffers]
puts $report [format "route_hold_buffers         %d" $route_hold_buffers]
foreach clock {clk_core clk_reg} {
  foreach corner {slow fast} {
    puts $report [format "%-26s %.1f" insertion_${clock}_${corner}_ps [mean_clock_arrival $clock $corner]]
  }
  puts $report [format "%-26s %.1f" flop_skew_${clock}_slow_ps [flop_skew $clock]]
}
puts $report [format "port_skew_clk_core_slow_ps %.1f" [port_skew [port_register_clock_pins clk_core] [mean_clock_arrival clk_core slow]]]
puts $report [format "setup_wns_slow_ps          %.1f" $setup_wns]
puts $report [format "setup_tns_slow_ps          %.1f" $setup_tns]
puts $report [format "hold_wns_fast_ps           %.1f" $hold_wns]
puts $report [format "hold_tns_fast_ps           %.1f" $hold_tns]
puts $report ""
puts $report "Layer usage and overflow"
foreach line $usage_lines {
  puts $report "  $line"
}
puts $report ""
close $report
report_clock_latency -scenes slow -digits 1 >> $report_file
report_clock_latency -scenes fast -digits 1 >> $report_file
report_clock_skew -setup -scenes slow -digits 1 >> $report_file
report_clock_skew -hold  -scenes fast -digits 1 >> $report_file
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

puts [format "global_route: overflow %d, setup WNS %.1f TNS %.1f ps (slow), hold WNS %.1f TNS %.1f ps (fast)" \
  $overflow $setup_wns $setup_tns $hold_wns $hold_tns]

if {$overflow > 0} {
  error "global_route: $overflow overflowed edges remain, see $congestion_file"
}
