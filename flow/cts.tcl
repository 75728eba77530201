# ----------------------------------------------------------------------------
# cts.tcl    Clock trees, timing repair at two corners
# ----------------------------------------------------------------------------

foreach name {INPUT_DB OUTPUT_DB REPORT_DIR SLOW_LIB_FILES FAST_LIB_FILES SDC_FUNC SET_RC_TCL
              DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
              CTS_BUFFER_LIST CTS_ROOT_BUFFER CTS_WIRE_LAYER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
              SRAM_CLOCK_RADIUS SCAN_ORDER_WINDOW SCAN_ORDER_RADIUS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "cts: $name is not set (flow/settings.mk or the environment)"
  }
}
file mkdir $::env(REPORT_DIR)

# Setup is repaired at the slow corner and hold at the fast one, so both
# corners are loaded. The design has no generated clock, whose latency would
# mix them.
read_db $::env(INPUT_DB)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FUNC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, which
# clocks them well apart from their flops. Their clock pins are taken off
# the clock net here and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "cts: SRAM [$inst getName] has no connected clock pin"
  }
  lappend sram_clocks [list $inst [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
if {[llength $sram_clocks] != 8} {
  error "cts: found [llength $sram_clocks] SRAMs, not 8"
}

# Without -dont_use_dummy_load the tree builder stops with CTS-0118, as it
# finds no physical master for its dummy load CKINVDCx10.
#
# The H-tree's branch points are placed where the tree wants them and then
# legalised. Its obstruction-aware mode moved the right half's branch points
# in the keep-out to its lower edge, 60 to 80 um from their loads, so the
# upper right was clocked about 90 ps after the mean at this stage (51 ps
# of flop skew without it against 96 ps with it, on run 09's netlist).
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFER_LIST) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -no_obstruction_aware \
  -dont_use_dummy_load \
  -repair_clock_nets

# Nets below a root net, through the tree's own buffers only, so that a net
# behind a clock gate is never chosen
proc tree_nets {root buffers} {
  set nets  {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net ne $root} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $buffers} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc early_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_min_rise]
}

source [file join [file dirname [info script]] hold_classes.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM is clocked by a buffer of its own beside its clock pin, fed from
# the net that drives the earliest leaf whose buffer stands within the
# radius. Its inputs have a 50 ps hold time, and on the nearest leaf each
# write data bit took about three hold buffers (run 14). Hung on the leaf
# itself, it came after the loaded leaf buffer and up to 15 um of leaf wire,
# 10 to 21 ps after the flops that write it (run 18). Run 15 tried tree nets
# one to three levels up with no buffer. Their long clock wire and the pin's
# load on an upper net took back most of the advance and widened the flop
# skew from 52 to 67 ps.
set sram_report {}
foreach entry $sram_clocks {
  lassign $entry inst root_name
  set root      [$block findNet $root_name]
  set clock_pin [$inst findITerm clk]
  lassign [center_of [$clock_pin getBBox]] pin_x pin_y

  set radius  [ord::microns_to_dbu $::env(SRAM_CLOCK_RADIUS)]
  set best    ""
  set nearest ""
  foreach net [tree_nets $root $::env(CTS_BUFFER_LIST)] {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ni $::env(CTS_BUFFER_LIST)} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    set driver [driver_of $net]
    lassign [center_of [$driver getBBox]] x y
    set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $dist < [lindex $nearest 1]} {
      set nearest [list $net $dist]
    }
    if {$dist > $radius} {
      continue
    }
    set arrival [early_arrival [hold_sta_name [$driver getName]]/Y]
    if {$best eq "" || $arrival < [lindex $best 2]} {
      set best [list $net $dist $arrival]
    }
  }
  if {$best eq ""} {
    set best $nearest
  }
  if {$best eq ""} {
    error "cts: no leaf net below $root_name for [$inst getName]"
  }
  lassign $best net dist

  set feed     [[[driver_of $net] findITerm A] getNet]
  set index    [llength $sram_report]
  set buffer   [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clkbuf_sram_$index]
  set sram_net [odb::dbNet_create $block clknet_sram_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net $sram_net
  lappend sram_report [list $inst [$net getName] [ord::dbu_to_microns $dist] [input_register_clocks $inst]]
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

lassign [scan_chains $block] chains link_buffers
set flop_arrivals {}
foreach chain $chains {
  foreach inst [lindex $chain 2] {
    dict set flop_arrivals [$inst getName] [early_arrival [hold_sta_name [$inst getName]]/CLK]
  }
}
set chain_report {}
set new_orders   {}
foreach chain $chains {
  lassign $chain number entry old_order
  set new_order [scan_new_order $old_order $flop_arrivals $::env(SCAN_ORDER_WINDOW) $::env(SCAN_ORDER_RADIUS)]
  if {[llength $new_order] != [llength $old_order]} {
    error "cts: chain $number lost flops in its new order"
  }
  scan_restitch $block $number $entry $old_order $new_order
  dict set new_orders $number $new_order
  lappend chain_report [concat $number [llength $new_order] [scan_link_length $old_order] [scan_link_length $new_order]]
}
set removed_link_buffers [scan_remove_idle [lsort -unique $link_buffers]]

# The placement stage's chain list, rewritten with the new first and last
set chains_file [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $chains_file [format "%-6s %-8s %-6s %s" chain clock flops "first / last"]
foreach number [dict keys $new_orders] {
  set order [dict get $new_orders $number]
  set clock [expr {$number == [llength $chains] - 1 ? "clk_reg" : "clk_core"}]
  puts $chains_file [format "%-6d %-8s %-6d %s / %s" $number $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chains_file
puts "cts: [llength $chains] scan chains ordered by clock net, $removed_link_buffers link buffers removed"

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from each clock's mean arrival at its registers, which
# the constraints find once they are read with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc count_cells {block} {
  set cells 0
  set slvt  0
  set area  0.0
  foreach inst [$block getInsts] {
    set box  [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt $area]
}

proc slack_figures {} {
  return [list \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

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

# Port budgets count from the clock's mean arrival, and sign-off holds the
# registers on port paths within 5% of the period of it
set port_clock_pins [port_register_clock_pins clk_core]
set port_skew_tree  [port_skew $port_clock_pins [mean_clock_arrival clk_core slow]]

set tree_figures [slack_figures]
puts [format "cts: after the tree, setup WNS %.1f TNS %.1f ps (slow), hold WNS %.1f TNS %.1f ps (fast)" {*}$tree_figures]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}

set hold_endpoints [hold_endpoints fast $::env(HOLD_SLACK_MARGIN)]

# Hold margin in ps, checked at the fast corner without breaking setup at
# the slow one
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    dict set hold_buffers [$inst getName] 1
  }
}

write_hold_classes $::env(REPORT_DIR)/cts_hold_classes.rpt "Clock tree stage, function mode" \
  $hold_endpoints [hold_buffer_classes $hold_endpoints [dict keys $hold_buffers]] $::env(HOLD_SLACK_MARGIN)

# Hold buffers in front of the SRAMs' inputs, counted back from each pin
set sram_hold_buffers {}
foreach entry $sram_clocks {
  set inst [lindex $entry 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    while {$driver ne "NULL" && [dict exists $hold_buffers [$driver getName]]
           && ![dict exists $sram_hold_buffers [$driver getName]]} {
      dict set sram_hold_buffers [$driver getName] 1
      set input "NULL"
      foreach pin [$driver getITerms] {
        if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
          set input [$pin getNet]
        }
      }
      if {$input eq "NULL"} {
        break
      }
      set driver [driver_of $input]
    }
  }
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Clock and repair buffers join the supply nets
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

# Slack is taken with propagated clocks, setup at the slow corner and hold
# at the fast one, with placement parasitics and the tree's wires on M5
set repair_figures [slack_figures]
lassign [count_cells $block] cell_count slvt_count cell_area
set core        [$block getCoreArea]
set utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]

set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_buffers
  }
}

set report_file $::env(REPORT_DIR)/cts.rpt
set report [open $report_file w]
puts $report [format "cells                      %d" $cell_count]
puts $report [format "utilization_pct            %.2f" $utilization]
puts $report [format "slvt_pct                   %.1f" [expr {100.0 * $slvt_count / $cell_count}]]
puts $report [format "clock_buffers              %d" $clock_buffers]
puts $report [format "hold_buffers               %d" [dict size $hold_buffers]]
puts $report [format "hold_buffers_sram          %d" [dict size $sram_hold_buffers]]
foreach clock {clk_core clk_reg} {
  foreach corner {slow fast} {
    puts $report [format "%-26s %.1f" insertion_${clock}_${corner}_ps [mean_clock_arrival $clock $corner]]
  }
  puts $report [format "%-26s %.1f" flop_skew_${clock}_slow_ps [flop_skew $clock]]
}
puts $report [format "port_registers             %d" [llength $port_clock_pins]]
puts $report [format "port_skew_tree_slow_ps     %.1f" $port_skew_tree]
puts $report [format "port_skew_slow_ps          %.1f" [port_skew $port_clock_pins [mean_clock_arrival clk_core slow]]]
puts $report [format "tree_setup_wns_slow_ps     %.1f" [lindex $tree_figures 0]]
puts $report [format "tree_setup_tns_slow_ps     %.1f" [lindex $tree_figures 1]]
puts $report [format "tree_hold_wns_fast_ps      %.1f" [lindex $tree_figures 2]]
puts $report [format "tree_hold_tns_fast_ps      %.1f" [lindex $tree_figures 3]]
puts $report [format "setup_wns_slow_ps          %.1f" [lindex $repair_figures 0]]
puts $report [format "setup_tns_slow_ps          %.1f" [lindex $repair_figures 1]]
puts $report [format "hold_wns_fast_ps           %.1f" [lindex $repair_figures 2]]
puts $report [format "hold_tns_fast_ps           %.1f" [lindex $repair_figures 3]]
foreach entry $sram_report {
  lassign $entry inst net dist registers
  set register_arrival [expr {[tcl::mathop::+ {*}[lmap pin $registers {early_arrival $pin}]] / [llength $registers]}]
  puts $report [format "sram_clock                 %s on %s, %.1f um, early arrival %.1f ps, its %d flops %.1f ps" \
    [$inst getName] $net $dist [early_arrival [hold_sta_name [$inst getName]]/clk] [llength $registers] $register_arrival]
}
puts $report [format "scan_link_buffers_removed  %d" $removed_link_buffers]
foreach entry $chain_report {
  puts $report [format "scan_chain                 %d, %d flops, links %.0f um (longest %.1f) before, %.0f um (longest %.1f) after" {*}$entry]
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
report_design_area >> $report_file

puts [format "cts: setup WNS %.1f TNS %.1f ps (slow), hold WNS %.1f TNS %.1f ps (fast), %d hold buffers" \
  {*}$repair_figures [dict size $hold_buffers]]
