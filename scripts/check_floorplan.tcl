# ----------------------------------------------------------------------------
# check_floorplan.tcl    Placed design held to the floorplan targets
# ----------------------------------------------------------------------------

foreach name {INPUT_DB NETLIST SETTINGS_FILE LIMITS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_floorplan: $name is not set"
  }
  if {![file readable $::env($name)]} {
    error "check_floorplan: $name ($::env($name)) cannot be read"
  }
}

if {![info exists ::env(PLACEMENT)] || $::env(PLACEMENT) ni {global legal}} {
  error "check_floorplan: PLACEMENT must be global or legal"
}

set failures 0
proc check {item passed measured target} {
  global failures
  if {$passed} {
    set verdict pass
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "check_floorplan: %-4s %-28s %-40s target %s" $verdict $item $measured $target]
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc overlaps {box lx ly ux uy} {
  return [expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}]
}

# ----------------------------------------------------------------------------
# Settings and limits
# ----------------------------------------------------------------------------

# Plain assignments only, with any value that make would expand kept as written
proc read_settings {path} {
  set settings [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

proc read_limit {path section key} {
  set file [open $path]
  set current ""
  set value ""
  foreach line [split [read $file] "\n"] {
    regexp {^\s*\[([^\]]+)\]\s*$} $line -> current
    if {$current eq $section && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> found]} {
      set value $found
    }
  }
  close $file
  if {$value eq ""} {
    error "check_floorplan: no $key under \[$section\] in $path"
  }
  return $value
}

set settings [read_settings $::env(SETTINGS_FILE)]
foreach name {CORE_UTILIZATION MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER SCAN_CHAINS} {
  if {![dict exists $settings $name]} {
    error "check_floorplan: $name is missing from $::env(SETTINGS_FILE)"
  }
}
set top_layer        [read_limit $::env(LIMITS_FILE) routing top_layer]
set top_supply_layer [read_limit $::env(LIMITS_FILE) routing top_supply_layer]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die         [$block getDieArea]
set core        [$block getCoreArea]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set row         [lindex [$block getRows] 0]
set grid_x      [expr {2 * [um [[$row getSite] getWidth]]}]
set grid_y      [um [[$row getSite] getHeight]]

check outline_aspect [expr {abs($die_width - 1.5 * $die_height) <= $grid_x}] \
  [format "%.3f x %.3f um" $die_width $die_height] "width 1.5 x height"

# Starting utilization counts every cell of the synthesized netlist, macros
# included, over the core
set master_area [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set master_area [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set netlist [open $::env(NETLIST)]
set synthesis_area 0.0
set synthesis_cells 0
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> cell] && [dict exists $master_area $cell]} {
    set synthesis_area [expr {$synthesis_area + [dict get $master_area $cell]}]
    incr synthesis_cells
  }
}
close $netlist
if {$synthesis_cells == 0} {
  error "check_floorplan: no cell of the kit found in $::env(NETLIST)"
}
set start_utilization [expr {100.0 * $synthesis_area / $core_area}]
set target_utilization [dict get $settings CORE_UTILIZATION]
check start_utilization [expr {abs($start_utilization - $target_utilization) <= 1.0}] \
  [format "%.2f%% (%d cells)" $start_utilization $synthesis_cells] "${target_utilization}% +- 1"

set placed_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set placed_area [expr {$placed_area + [um [$box getDX]] * [um [$box getDY]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check placed [expr {$unplaced == 0}] "$unplaced unplaced" "every instance placed"

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
check supply_pins [expr {$floating == 0}] "$floating unconnected" "every supply pin on VDD or VSS"
puts [format "check_floorplan: info placed utilization %.2f%%" [expr {100.0 * $placed_area / $core_area}]]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_blockages $blockage
  }
}
check keepout_blockage [expr {[llength $hard_blockages] == 1}] "[llength $hard_blockages] hard blockages" "exactly 1"
if {[llength $hard_blockages] != 1} {
  puts "check_floorplan: $failures failures"
  exit 1
}
set keepout [[lindex $hard_blockages 0] getBBox]
set lx [$keepout xMin]
set ly [$keepout yMin]
set ux [$keepout xMax]
set uy [$keepout yMax]

set keepout_pct [expr {100.0 * [um [$keepout getDX]] * [um [$keepout getDY]] / ($die_width * $die_height)}]
check keepout_area [expr {$keepout_pct >= 6.0}] [format "%.2f%% of the die" $keepout_pct] ">= 6%"

set centre_x [expr {[um [expr {$lx + $ux}]] / 2}]
set centre_y [expr {[um [expr {$ly + $uy}]] / 2}]
check keepout_centre \
  [expr {abs($centre_x - 0.60 * $die_width) <= $grid_x && abs($centre_y - 0.45 * $die_height) <= $grid_y}] \
  [format "(%.3f, %.3f) um" $centre_x $centre_y] \
  [format "(%.3f, %.3f) within (%.3f, %.3f)" [expr {0.60 * $die_width}] [expr {0.45 * $die_height}] $grid_x $grid_y]

set side [expr {sqrt(0.06 * $die_width * $die_height)}]
set covers [expr {[um $lx] <= 0.60 * $die_width - $side / 2 && [um $ux] >= 0.60 * $die_width + $side / 2 &&
                  [um $ly] <= 0.45 * $die_height - $side / 2 && [um $uy] >= 0.45 * $die_height + $side / 2}]
check keepout_covers_square $covers [format "side %.3f um" $side] "whole 6% square inside"

# Global placement is not legal and lets movable cells overlap the square,
# which detailed placement then clears, so there only fixed cells are judged
set legal [expr {$::env(PLACEMENT) eq "legal"}]
set inside_cells {}
set inside_movable 0
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $lx $ly $ux $uy]} {
    if {$legal || [$inst isFixed]} {
      lappend inside_cells [$inst getName]
    } else {
      incr inside_movable
    }
  }
}
if {$legal} {
  check keepout_cells [expr {[llength $inside_cells] == 0}] "[llength $inside_cells] instances inside" "none"
} else {
  check keepout_fixed_cells [expr {[llength $inside_cells] == 0}] "[llength $inside_cells] instances inside" "none"
  puts "check_floorplan: not judged keepout_cells: $inside_movable movable cells overlap the square before legalization"
}

set inside_rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $lx $ly $ux $uy]} {
    incr inside_rows
  }
}
check keepout_rows [expr {$inside_rows == 0}] "$inside_rows rows inside" "none, so no rails"

set low_layers {M1 M2 M3 M4}
set inside_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $low_layers && [overlaps $box $lx $ly $ux $uy]} {
          incr inside_shapes
          break
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $low_layers && [overlaps $box $lx $ly $ux $uy]} {
        incr inside_shapes
      }
    }
  }
}
check keepout_m1_m4_shapes [expr {$inside_shapes == 0}] "$inside_shapes shapes inside" "none"

set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $lx && [$box yMin] <= $ly && [$box xMax] >= $ux && [$box yMax] >= $uy} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer $low_layers {
  if {$layer ni $obstructed} {
    lappend missing $layer
  }
}
check keepout_obstructions [expr {[llength $missing] == 0}] "missing on {$missing}" "M1 to M4 obstructed"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Side of a macro that holds its signal pins, from their placed shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] < $centre} { incr west } else { incr east }
  }
  if {$west > 0 && $east == 0} { return west }
  if {$east > 0 && $west == 0} { return east }
  return mixed
}

array set state_macro {}
array set page_macro {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram_256x64" && [regexp {state_([eo])([0-2])} [$inst getName] -> bank column]} {
    set state_macro($bank$column) $inst
  } elseif {$master_name eq "fakeram7_256x32" && [regexp {page_([ab])} [$inst getName] -> page]} {
    set page_macro($page) $inst
  }
}
check macros_found [expr {[array size state_macro] == 6 && [array size page_macro] == 2}] \
  "[array size state_macro] state, [array size page_macro] page" "6 state, 2 page"

set expected_side {0 east 1 west 2 east}
foreach column {0 1 2} {
  foreach bank {e o} {
    if {![info exists state_macro($bank$column)]} {
      continue
    }
    set inst $state_macro($bank$column)
    set side [pin_side $inst]
    check "state_$bank$column pins" [expr {$side eq [dict get $expected_side $column]}] \
      "[$inst getOrient], pins $side" "pins [dict get $expected_side $column]"
  }
  if {[info exists state_macro(e$column)] && [info exists state_macro(o$column)]} {
    set even_y [[$state_macro(e$column) getBBox] yMin]
    set odd_y  [[$state_macro(o$column) getBBox] yMin]
    check "column $column banks" [expr {$even_y > $odd_y}] "even at [um $even_y], odd at [um $odd_y]" "even above odd"
    set gap [expr {$even_y - [[$state_macro(o$column) getBBox] yMax]}]
    check "column $column gap" [expr {$gap >= [ord::microns_to_dbu 0.072]}] "[um $gap] um" ">= 0.072 um, M4 wide-metal spacing"
  }
}
foreach {page side} {a east b west} {
  if {[info exists page_macro($page)]} {
    set inst $page_macro($page)
    set measured [pin_side $inst]
    check "page_$page pins" [expr {$measured eq $side}] "[$inst getOrient], pins $measured" "pins $side"
  }
}

# Facing pairs share a channel wide enough for hold buffers at every input
set minimum_channel 10.0
proc channel {west_inst east_inst} {
  return [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
}
if {[array size state_macro] == 6} {
  set width [channel $state_macro(e0) $state_macro(e1)]
  check state_channel_ab [expr {$width >= $minimum_channel}] [format "%.3f um" $width] ">= $minimum_channel um"
  set nearest ""
  set column_c [$state_macro(e2) getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] >= [$column_c xMax] && [$box yMin] < [$column_c yMax]
        && [$box yMax] > [[$state_macro(o2) getBBox] yMin]} {
      set gap [um [expr {[$box xMin] - [$column_c xMax]}]]
      if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
    }
  }
  if {$nearest eq ""} {
    set nearest [um [expr {[$die xMax] - [$column_c xMax]}]]
  }
  check state_channel_c [expr {$nearest >= $minimum_channel}] [format "%.3f um" $nearest] ">= $minimum_channel um"
}
if {[array size page_macro] == 2} {
  set width [channel $page_macro(a) $page_macro(b)]
  check page_channel [expr {$width >= $minimum_channel}] [format "%.3f um" $width] ">= $minimum_channel um"
}

set stray 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[overlaps $box $lx $ly $ux $uy] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      incr stray
    }
  }
}
check macros_inside [expr {$stray == 0}] "$stray outside the die or in the keep-out" "none"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return none
}

set edge_rules {
  sense_*     west
  reg_*       west
  clk_reg     west
  rst_reg_n   west
  txin_*      north
  status_*    north
  txout_*     east
  clk_core    south
  rst_core_n  south
  scan_*      south
  test_mode   south
}
set state_bottom ""
set state_top    ""
foreach inst [array names state_macro] {
  set box [$state_macro($inst) getBBox]
  if {$state_bottom eq "" || [$box yMin] < $state_bottom} { set state_bottom [$box yMin] }
  if {$state_top eq ""    || [$box yMax] > $state_top}    { set state_top [$box yMax] }
}

set counted [dict create]
set misplaced [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  foreach {pattern edge} $edge_rules {
    if {[string match $pattern $name]} {
      set rule $pattern
      break
    }
  }
  if {$rule eq ""} {
    set rule other
    set edge none
  }
  dict incr counted $rule
  set box [$bterm getBBox]
  set ok [expr {[$bterm getFirstPinPlacementStatus] ne "NONE" && [port_edge $bterm] eq $edge}]
  if {$rule eq "txout_*"} {
    set y [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2}]
    set ok [expr {$ok && $y >= 0.65 * $die_height && $y <= 0.97 * $die_height}]
  }
  if {$rule eq "sense_*" && $state_bottom ne ""} {
    set ok [expr {$ok && [$box yMax] <= $state_bottom}]
  }
  if {$rule in {reg_* clk_reg rst_reg_n} && $state_top ne ""} {
    set ok [expr {$ok && [$box yMin] >= $state_top}]
  }
  if {!$ok} {
    dict lappend misplaced $rule $name
  }
}
foreach {pattern edge} $edge_rules {
  set count [expr {[dict exists $counted $pattern] ? [dict get $counted $pattern] : 0}]
  set wrong [expr {[dict exists $misplaced $pattern] ? [llength [dict get $misplaced $pattern]] : 0}]
  set target $edge
  if {$pattern eq "txout_*"}  { set target "east, 65% to 97% of the height" }
  if {$pattern eq "sense_*"}  { set target "west, below the state macros" }
  if {$pattern in {reg_* clk_reg rst_reg_n}} { set target "west, above the state macros" }
  check "pins $pattern" [expr {$count > 0 && $wrong == 0}] "$count ports, $wrong misplaced" $target
}
set others [expr {[dict exists $counted other] ? [dict get $counted other] : 0}]
check "pins without a rule" [expr {$others == 0}] "$others ports" "none"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        set next [[$inst findITerm CLK] getNet]
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Scan inputs and the named port that a net reaches, through the buffers and
# inverters that repair put on it
proc chain_loads {net port_name} {
  set loads {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port_name} {
          lappend loads [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend loads [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return $loads
}

# Flops from scan_in[k], SI to QN, until the scan output. An empty list
# means that the chain is broken or branches.
proc trace_chain {block chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set net [$bterm getNet]
  set flops {}
  set seen [dict create]
  while 1 {
    set loads [chain_loads $net "scan_out\[$chain\]"]
    if {[llength $loads] != 1} {
      return {}
    }
    lassign [lindex $loads 0] kind next
    if {$kind eq "port"} {
      return $flops
    }
    if {[dict exists $seen [$next getName]]} {
      return {}
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
}

set chains [dict get $settings SCAN_CHAINS]
set complete 0
set on_chains 0
set core_lengths {}
set domain_errors 0
set bad_ends 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [trace_chain $block $chain]
  if {[llength $flops] == 0} {
    continue
  }
  incr complete
  incr on_chains [llength $flops]
  set expected [expr {$chain == $chains - 1 ? "clk_reg" : "clk_core"}]
  foreach flop $flops {
    if {[clock_port [[$flop findITerm CLK] getNet]] ne $expected} {
      incr domain_errors
    }
  }
  if {[regexp {sync.*stage_1} [[lindex $flops end] getName]]} {
    incr bad_ends
  }
  if {$chain < $chains - 1} {
    lappend core_lengths [llength $flops]
  }
  puts [format "check_floorplan: info chain %-2d %-8s %5d flops" $chain $expected [llength $flops]]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
check scan_chains [expr {$complete == $chains && $chains == 12}] "$complete complete chains" "12"
check scan_coverage [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops" "all"
check scan_domains [expr {$domain_errors == 0}] "$domain_errors flops in the wrong domain" \
  "chain 11 clk_reg, others clk_core"
if {[llength $core_lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
} else {
  set spread -1
}
check scan_balance [expr {$spread >= 0 && $spread <= 1}] "core chains differ by $spread" "<= 1"
check scan_chain_ends [expr {$bad_ends == 0}] "$bad_ends end on a synchronizer" "none"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

check max_routing_layer [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
  [dict get $settings MAX_ROUTING_LAYER] $top_layer
set clock_bottom [dict get $settings MIN_CLK_ROUTING_LAYER]
check clock_routing_layer [expr {[$tech findLayer $clock_bottom] ne "NULL"
    && [[$tech findLayer $clock_bottom] getRoutingLevel] <= [[$tech findLayer $top_layer] getRoutingLevel]}] \
  "from $clock_bottom" "at or below $top_layer"

set top_level    [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    check "$net_name grid" 0 "no net" "straps on M8 and M9"
    continue
  }
  set strap_layers [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr strap_layers [[$box getTechLayer] getName]
      }
    }
  }
  set highest 0
  foreach layer [dict keys $strap_layers] {
    set highest [expr {max($highest, [[$tech findLayer $layer] getRoutingLevel])}]
  }
  set upper {}
  for {set level [expr {$top_level + 1}]} {$level <= $supply_level} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {![dict exists $strap_layers [$layer getName]]} {
      lappend upper [$layer getName]
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  check "$net_name straps" [expr {[llength $upper] == 0 && $highest == $supply_level
      && ![dict exists $strap_layers $top_layer]}] \
    "on {[lsort [dict keys $strap_layers]]}" "M8 and M9 straps, none on $top_layer"
  check "$net_name pins" [expr {$pin_layers eq [list $top_supply_layer]}] "on {$pin_layers}" $top_supply_layer
}

puts "check_floorplan: $failures failures"
if {$failures > 0} {
  exit 1
}
