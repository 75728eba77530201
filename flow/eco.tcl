# ----------------------------------------------------------------------------
# eco.tcl    Timing repair on the routed database
# ----------------------------------------------------------------------------

foreach name {INPUT_DB OUTPUT_DB REPORT_DIR WORK_DIR SLOW_LIB_FILES FAST_LIB_FILES SDC_FUNC
              SET_RC_TCL RCX_RULES DONT_USE_CELLS FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
              MIN_CLK_ROUTING_LAYER ECO_ROUTE_STEPS PORT_DRIVER PORT_BUFFER_EXEMPT ECO_HOLD_MARGIN HOLD_FINAL_MARGIN
              M7_MAX_WIDTH ECO_HALO_X ECO_HALO_Y ECO_EDITS ECO_ROUTING DETAIL_ROUTE_ITERATIONS} {
  if {![info exists ::env($name)] || ($::env($name) eq "" && $name ne "ECO_EDITS")} {
    error "eco: $name is not set (flow/settings.mk or the environment)"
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
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# An empty list of edits gives a control run, which routes the database
# again exactly as the stage would, with nothing changed
set edits $::env(ECO_EDITS)
foreach edit $edits {
  if {$edit ni {vias ports hold}} {
    error "eco: unknown edit '$edit' in ECO_EDITS"
  }
}
puts "eco: edits {$edits}"

set routing $::env(ECO_ROUTING)
if {$routing ni {incremental full}} {
  error "eco: ECO_ROUTING is '$routing', not incremental or full"
}
puts "eco: $routing routing"

proc slack_figures {} {
  return [list \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Extraction rewrites every wire of the block in its own order, with the
# router's patches dropped, and the router reads such wires back with
# hundreds of thousands of shorts and area markers. Each wire is copied
# first and put back once the edits are done.
set held_wires {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set held_wires [$net getName] $copy
  }
}

# The kit has one set of extraction rules, so one SPEF serves both corners
set spef $::env(WORK_DIR)/eco_start.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set start_figures [slack_figures]
puts [format "eco: routed, setup WNS %.1f TNS %.1f ps (slow), hold WNS %.1f TNS %.1f ps (fast)" {*}$start_figures]

# ----------------------------------------------------------------------------
# Connections before the change
# ----------------------------------------------------------------------------

# Each cell's connections before repair, so that every net whose pins change
# or move loses its wires and is routed again
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Supply via stacks
# ----------------------------------------------------------------------------

# M7 carries no straps, so each via stack from M6 to M9 lands on an M7 pad as
# wide as the M9 strap above it. The deck bars M7 shapes wider than 640 nm
# across (M7.W.2), so the arrays that touch M7 lose columns until their M7
# shape fits.
set m7_limit [ord::microns_to_dbu $::env(M7_MAX_WIDTH)]
set narrowed {}
foreach via [$block getVias] {
  if {"vias" ni $edits || ![$via hasParams]} {
    continue
  }
  if {"M7" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
    continue
  }
  set params [$via getViaParams]
  set columns_before [$params getNumCutCols]
  while {1} {
    set width 0
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
        set width [expr {max($width, [$box getDX])}]
      }
    }
    if {$width <= $m7_limit || [$params getNumCutCols] == 1} {
      break
    }
    $params setNumCutCols [expr {[$params getNumCutCols] - 1}]
    $via setViaParams $params
  }
  lappend narrowed [format "%s %d to %d columns, %.3f um on M7" [$via getName] $columns_before \
    [$params getNumCutCols] [ord::dbu_to_microns $width]]
  if {$width > $m7_limit} {
    error "eco: [$via getName] is [ord::dbu_to_microns $width] um wide on M7 with one column"
  }
}
foreach line $narrowed {
  puts "eco: $line"
}

# ----------------------------------------------------------------------------
# Port buffers and hold
# ----------------------------------------------------------------------------

remove_fillers
set pins_before [net_pins $block]
set cells_before [llength [$block getInsts]]
set pins_before_cells {}
foreach inst [$block getInsts] {
  dict set pins_before_cells [$inst getName] 1
}

global_route -start_incremental

# Ports that switch and meet logic with no buffer or inverter between, such
# as the scan ports stitched after placement buffered the others, get the
# port driver beside their pin. The clock roots and the ports that every mode
# holds by case analysis are left as they are.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

set driver_master [[ord::get_db] findMaster $::env(PORT_DRIVER)]
set core          [$block getCoreArea]
set port_buffers  {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {"ports" ni $edits || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
      || [$bterm getName] in $::env(PORT_BUFFER_EXEMPT)} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    if {($input || [$iterm getIoType] eq "OUTPUT") && ![is_buffer [$iterm getInst]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered} {
    continue
  }

  set index     [llength $port_buffers]
  set buffer    [odb::dbInst_create $block $driver_master port_buffer_$index]
  set port_net  [odb::dbNet_create $block port_net_$index]
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }

  set box [$bterm getBBox]
  set x   [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$driver_master getWidth])}]
  set y   [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$driver_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers [$bterm getName]
}
puts "eco: [llength $port_buffers] port buffers: $port_buffers"

if {"hold" in $edits} {
  source [file join [file dirname [info script]] hold_classes.tcl]
  set hold_endpoints [hold_endpoints fast $::env(ECO_HOLD_MARGIN)]
  set before_hold {}
  foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
  }

  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

  set hold_buffers {}
  foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} {
      lappend hold_buffers [$inst getName]
    }
  }
  write_hold_classes $::env(REPORT_DIR)/eco_hold_classes.rpt "ECO stage, function mode, routed extraction" \
    $hold_endpoints [hold_buffer_classes $hold_endpoints $hold_buffers] $::env(ECO_HOLD_MARGIN)
}

# Cells from before the ECO are locked while the new ones are legalized, so
# that only new cells move and only their nets are routed again
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $pins_before_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set pins_after [net_pins $block]
set rerouted 0
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}  {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}

global_route -end_incremental

# Routed wires as they were before extraction. Full routing keeps none of
# them, and every net is routed again along its guide.
dict for {name copy} $held_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || $routing eq "full"} {
    odb::dbWire_destroy $copy
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
  $net setWireOrdered 0
}

# ----------------------------------------------------------------------------
# Kept wires at the new cells
# ----------------------------------------------------------------------------

# A new cell lands where fill stood, under kept M2 and M3 wires that the
# router cannot move, since kept nets lose their guides. Run 12 ended with
# three M2 shorts of that kind. Every kept net with a wire or via on M1 to M3
# within a halo of a new cell is routed again along its global-route guide.
set halo_x [ord::microns_to_dbu $::env(ECO_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(ECO_HALO_Y)]
set halos {}
foreach inst [$block getInsts] {
  if {[dict exists $pins_before_cells [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend halos [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

proc in_halo {halos x0 y0 x1 y1} {
  foreach halo $halos {
    lassign $halo hx0 hy0 hx1 hy1
    if {min($x0, $x1) <= $hx1 && max($x0, $x1) >= $hx0 && min($y0, $y1) <= $hy1 && max($y0, $y1) >= $hy0} {
      return 1
    }
  }
  return 0
}

# Points of a path lie on its current layer, and a via moves the path to its
# other layer, so each segment or via is tested on the layers it touches
proc wire_near_cells {wire halos} {
  set lower   {M1 M2 M3}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last  {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT {
        set layer [[$decoder getLayer] getName]
        set last  {}
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $::odb::dbWireDecoder_POINT} {
          set point [lrange [$decoder getPoint] 0 1]
        } else {
          set point [lrange [$decoder getPoint_ext] 0 1]
        }
        if {$layer in $lower} {
          set from [expr {$last eq "" ? $point : $last}]
          if {[in_halo $halos {*}$from {*}$point]} {
            return 1
          }
        }
        set last $point
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        set layer [[$decoder getLayer] getName]
        if {$opcode == $::odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        if {[[$via getBottomLayer] getName] in $lower && $last ne "" && [in_halo $halos {*}$last {*}$last]} {
          return 1
        }
      }
  }
  return 0
}

set near_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"
      || [$net getGuides] eq ""} {
    continue
  }
  if {[wire_near_cells $wire $halos]} {
    odb::dbWire_destroy $wire
    incr near_nets
  }
}
puts "eco: [llength $halos] new cells, $near_nets kept nets near them routed again"

# Track assignment lays new wires for every net with a guide, 430,000 of
# them on this block when the routed database kept all its guides (run 10).
# So only the nets that lost their wires keep their guides, and the clock
# nets with a non-default rule, whose tapered pin vias the router reads back
# at full rule spacing and can mend only along a guide.
set kept 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  $net clearGuides
  incr kept
}
puts "eco: $rerouted nets to route, guides cleared on $kept routed nets"

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# The database as routing starts, so that a stop can be replayed
set drc_report $::env(REPORT_DIR)/eco_drc.rpt
write_db $::env(WORK_DIR)/eco_route_start.odb

# Full routing lays every net again along its guide on the router's own
# schedule, as the detailed route stage does. Incremental routing keeps the
# untouched wires. The router's own schedule rips up every net in its first
# pass, which lays the open nets across the kept wires, so there the first
# pass is incremental (rip-up mode 3) and routes only the open nets round
# the kept wires, and the later passes (mode 0) mend markers only.

if {$routing eq "full"} {
  detailed_route \
    -output_drc $drc_report \
    -output_maze $::env(WORK_DIR)/eco_maze.log \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -drc_report_iter_step 10 \
    -verbose 1
  set steps 0
} else {
  detailed_route \
    -output_drc $drc_report \
    -output_maze $::env(WORK_DIR)/eco_maze.log \
    -single_step_dr \
    -verbose 1

  # The incremental pass still visits every tile, so it takes tiles of 14
  # gcells, which halves its time against 7 with the same result.
  #            size  offset  maze  drc  marker  fixed  decay  ripup  guide
  drt::step_dr 14    0       3     8    32      8      0.95   3      1
  set steps 1
  set offsets {-2 -5 -1 -3 -4 -6}
  while {[detailed_route_num_drvs] > 0 && $steps < $::env(ECO_ROUTE_STEPS)} {
    set offset [lindex $offsets [expr {($steps - 1) % [llength $offsets]}]]
    drt::step_dr 7 $offset 3 8 32 8 0.95 0 1
    incr steps
    puts "eco: routing step $steps, [detailed_route_num_drvs] violations"
  }
  drt::step_end
}

# The router's markers say nothing of a net left open, so every signal net
# with two or more connections must have a wire
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open_nets [$net getName]
  }
}
puts "eco: [llength $open_nets] signal nets without a wire"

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

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(WORK_DIR)/eco_end.spef
read_spef -corner slow $::env(WORK_DIR)/eco_end.spef
read_spef -corner fast $::env(WORK_DIR)/eco_end.spef
set end_figures [slack_figures]

set report_file $::env(REPORT_DIR)/eco.rpt
set report [open $report_file w]
set cells_added 0
foreach inst [$block getInsts] {
  if {![dict exists $pins_before_cells [$inst getName]] && [[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
    incr cells_added
  }
}
puts $report [format "cells_added                %d" $cells_added]
puts $report [format "port_buffers               %d" [llength $port_buffers]]
puts $report [format "vias_narrowed              %d" [llength $narrowed]]
puts $report [format "nets_rerouted              %d" $rerouted]
puts $report [format "nets_kept                  %d" $kept]
puts $report [format "nets_near_new_cells        %d" $near_nets]
puts $report [format "routing                    %s" $routing]
puts $report [format "routing_steps              %d" $steps]
puts $report [format "router_violations          %d" $violations]
puts $report [format "open_nets                  %d" [llength $open_nets]]
puts $report [format "setup_wns_slow_ps          %.1f -> %.1f" [lindex $start_figures 0] [lindex $end_figures 0]]
puts $report [format "setup_tns_slow_ps          %.1f -> %.1f" [lindex $start_figures 1] [lindex $end_figures 1]]
puts $report [format "hold_wns_fast_ps           %.1f -> %.1f" [lindex $start_figures 2] [lindex $end_figures 2]]
puts $report [format "hold_tns_fast_ps           %.1f -> %.1f" [lindex $start_figures 3] [lindex $end_figures 3]]
puts $report [format "hold_final_margin_ps       %.1f, %s" $::env(HOLD_FINAL_MARGIN) \
  [expr {[lindex $end_figures 2] >= $::env(HOLD_FINAL_MARGIN) ? "kept" : "not kept"}]]
puts $report ""
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report_file

puts [format "eco: %d router violations, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  $violations [lindex $end_figures 0] [lindex $end_figures 2]]
