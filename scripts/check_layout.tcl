# ----------------------------------------------------------------------------
# check_layout.tcl    Routed design held to SLVT, utilization, keep-out and channel
# ----------------------------------------------------------------------------

if {![info exists ::env(INPUT_DB)] || $::env(INPUT_DB) eq ""} {
  error "check_layout: INPUT_DB is not set"
}
if {![file readable $::env(INPUT_DB)]} {
  error "check_layout: INPUT_DB ($::env(INPUT_DB)) cannot be read"
}

set failures 0
proc check {item passed measured limit} {
  global failures
  if {$passed} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "check_layout: %-4s %-22s %-52s limit %s" $verdict $item $measured $limit]
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {microns} { return [ord::microns_to_dbu $microns] }

proc overlaps {box lx ly ux uy} {
  return [expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# SLVT cap from the specification's Clocking section, which SLVT_LIMIT_PCT
# replaces so that the check is seen to fail
set slvt_limit   35
if {[info exists ::env(SLVT_LIMIT_PCT)] && $::env(SLVT_LIMIT_PCT) ne ""} {
  set slvt_limit $::env(SLVT_LIMIT_PCT)
}

# Outline, starting utilization, keep-out and the monitor's channel from the
# specification's Floorplan section, in um
set plan_die          {190.404 126.900}
set plan_core_inset   1.08
set plan_utilization  54.0
set plan_keepout      {95.148 37.935 133.380 76.275}
set plan_keepout_pct  6.0
set low_layers        {M1 M2 M3 M4}
set plan_channel      {125.952 56.257 190.404 60.713}
set channel_layers    {M6}
set plan_access       {125.952 56.257 130.800 60.713}
set access_layers     {V4 M5 V5 M6}

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------

# KEEPOUT_PROBE=cell moves one standard cell to the keep-out's centre, and
# KEEPOUT_PROBE=wire draws one M3 wire across it, so that the keep-out check
# is seen to fail. Both change only the session; no database is written.
set probe ""
if {[info exists ::env(KEEPOUT_PROBE)]} {
  set probe $::env(KEEPOUT_PROBE)
}
if {$probe ni {"" cell wire}} {
  error "check_layout: KEEPOUT_PROBE must be cell or wire, not $probe"
}
lassign [lmap value $plan_keepout {dbu $value}] probe_lx probe_ly probe_ux probe_uy
set probe_x [expr {($probe_lx + $probe_ux) / 2}]
set probe_y [expr {($probe_ly + $probe_uy) / 2}]
if {$probe eq "cell"} {
  set moved ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      set moved $inst
      break
    }
  }
  if {$moved eq ""} {
    error "check_layout: no standard cell to move into the keep-out"
  }
  $moved setLocation $probe_x $probe_y
  puts "check_layout: probe moved [$moved getName] to the keep-out's centre"
}
if {$probe eq "wire"} {
  set net [odb::dbNet_create $block keepout_probe]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer M3] ROUTED
  $encoder addPoint $probe_x $probe_ly
  $encoder addPoint $probe_x $probe_uy
  $encoder end
  puts "check_layout: probe drew net keepout_probe on M3 across the keep-out"
}

# CHANNEL_PROBE=wire draws one M6 wire along the monitor's channel, in the
# session only, so that the channel check is seen to fail
set channel_probe ""
if {[info exists ::env(CHANNEL_PROBE)]} {
  set channel_probe $::env(CHANNEL_PROBE)
}
if {$channel_probe ni {"" wire}} {
  error "check_layout: CHANNEL_PROBE must be wire, not $channel_probe"
}
if {$channel_probe eq "wire"} {
  lassign [lmap value $plan_channel {dbu $value}] channel_lx channel_ly channel_ux channel_uy
  set channel_y [expr {($channel_ly + $channel_uy) / 2}]
  set net [odb::dbNet_create $block channel_probe]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer M6] ROUTED
  $encoder addPoint $channel_lx $channel_y
  $encoder addPoint $channel_ux $channel_y
  $encoder end
  puts "check_layout: probe drew net channel_probe on M6 along the channel"
}

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# Macros are LEF class BLOCK, fill and decap CORE SPACER, and taps CORE
# WELLTAP. Any other CORE class is a standard cell.
set counts [dict create cell 0 slvt 0 macro 0 tap 0 fill 0 decap 0 other 0]
set areas  [dict create cell 0.0 macro 0.0 tap 0.0 fill 0.0 decap 0.0]
set other_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set type   [$master getType]
  if {$type eq "BLOCK"} {
    set class macro
  } elseif {$type eq "CORE_SPACER"} {
    set class [expr {[string match DECAP* $name] ? "decap" : "fill"}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set class tap
  } elseif {[string match CORE* $type]} {
    set class cell
  } else {
    dict incr counts other
    lappend other_masters $name
    continue
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {$class eq "cell" && [string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
}
if {[dict get $counts other] > 0} {
  puts "check_layout: unclassified masters [lsort -unique $other_masters]"
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# Standard cells only, without the SRAM macros, fill, decap and taps
set cells [dict get $counts cell]
set slvt  [dict get $counts slvt]
if {$cells == 0 || [dict get $counts other] > 0} {
  check slvt_share 0 "$cells standard cells, [dict get $counts other] unclassified" "at most ${slvt_limit}%"
} else {
  set slvt_pct [expr {100.0 * $slvt / $cells}]
  check slvt_share [expr {$slvt_pct <= $slvt_limit}] \
    [format "%.2f%% (%d of %d cells)" $slvt_pct $slvt $cells] "at most ${slvt_limit}%"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set die        [$block getDieArea]
set core       [$block getCoreArea]
set die_area   [expr {[um [$die dx]] * [um [$die dy]]}]
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]

lassign $plan_die plan_width plan_height
set plan_core  [list [dbu $plan_core_inset] [dbu $plan_core_inset] \
                     [dbu [expr {$plan_width - $plan_core_inset}]] [dbu [expr {$plan_height - $plan_core_inset}]]]
set die_box    [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box   [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
check outline [expr {$die_box eq [list 0 0 [dbu $plan_width] [dbu $plan_height]] && $core_box eq $plan_core}] \
  [format "die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]] \
  [format "die %.3f x %.3f um, core inset %.2f um" $plan_width $plan_height $plan_core_inset]

# Cells count with their taps, as in the stage reports. Fill and decap are
# shown apart, and only bound the total to the core.
set cell_area  [expr {[dict get $areas cell] + [dict get $areas tap]}]
set macro_area [dict get $areas macro]
set fill_area  [expr {[dict get $areas fill] + [dict get $areas decap]}]
if {$core_area <= 0.0 || [dict get $counts macro] != 8} {
  check utilization 0 "core [format %.1f $core_area] um2, [dict get $counts macro] macros" "8 macros on a core"
} else {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set filled      [expr {100.0 * ($cell_area + $macro_area + $fill_area) / $core_area}]
  check utilization [expr {$utilization >= $plan_utilization - 1.0 && $filled <= 100.0}] \
    [format "%.2f%% (cells %.1f, macros %.1f of %.1f um2)" $utilization $cell_area $macro_area $core_area] \
    [format "plan %.0f%% at start, at most 100%% with fill" $plan_utilization]
  puts [format "check_layout: info cells %d, taps %d, macros %d" \
    $cells [dict get $counts tap] [dict get $counts macro]]
  puts [format "check_layout: info fill %.2f%% of the core, %.2f%% in all (%d fill cells %.1f um2, %d decap cells %.1f um2)" \
    [expr {100.0 * $fill_area / $core_area}] $filled [dict get $counts fill] [dict get $areas fill] \
    [dict get $counts decap] [dict get $areas decap]]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_blockages $blockage
  }
}
set plan_box [lmap value $plan_keepout {dbu $value}]
set plan_text [format "x %.3f to %.3f, y %.3f to %.3f um" {*}[lmap i {0 2 1 3} {lindex $plan_keepout $i}]]
if {[llength $hard_blockages] != 1} {
  check keepout_box 0 "[llength $hard_blockages] hard placement blockages" "exactly 1, $plan_text"
  puts "check_layout: $failures failures"
  puts "CHECK LAYOUT FAIL"
  exit 1
}
set keepout [[lindex $hard_blockages 0] getBBox]
set lx [$keepout xMin]
set ly [$keepout yMin]
set ux [$keepout xMax]
set uy [$keepout yMax]
set keepout_pct [expr {100.0 * [um [$keepout getDX]] * [um [$keepout getDY]] / $die_area}]
check keepout_box [expr {[list $lx $ly $ux $uy] eq $plan_box && $keepout_pct >= $plan_keepout_pct}] \
  [format "x %.3f to %.3f, y %.3f to %.3f um (%.2f%%)" [um $lx] [um $ux] [um $ly] [um $uy] $keepout_pct] \
  "$plan_text, at least ${plan_keepout_pct}% of the die"

# Fill and decap count here too, since no row reaches into the keep-out
set inside_cells {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $lx $ly $ux $uy]} {
    lappend inside_cells [$inst getName]
  }
}
check keepout_cells [expr {[llength $inside_cells] == 0}] \
  "[llength $inside_cells] instances inside" "none, fill and decap included"
foreach name [lrange $inside_cells 0 9] {
  puts "check_layout: inside $name"
}

# Layers that a via joins, or the layer of a plain shape. A wire's shape
# names its design via by getVia, a supply box by getBlockVia.
proc shape_layers {shape block_via} {
  if {![$shape isVia]} {
    return [list [[$shape getTechLayer] getName]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape $block_via]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc low_layer {layers} {
  global low_layers
  foreach layer $layers {
    if {$layer in $low_layers} {
      return 1
    }
  }
  return 0
}

# Routed signal wires, and where a net has none its global-route guides.
# A guide is a whole gcell, so only one lying wholly inside is a fault.
set wired_nets   0
set guided_nets  0
set inside_wires [dict create]
set path         [odb::dbWirePath]
set path_shape   [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired_nets
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[overlaps $shape $lx $ly $ux $uy] && [low_layer [shape_layers $shape getVia]]} {
          dict incr inside_wires [$net getName]
        }
      }
    }
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] > 0} {
    incr guided_nets
  }
  foreach guide $guides {
    set box [$guide getBox]
    if {[[$guide getLayer] getName] in $low_layers && [$box xMin] >= $lx && [$box yMin] >= $ly
        && [$box xMax] <= $ux && [$box yMax] <= $uy} {
      dict incr inside_wires [$net getName]
    }
  }
}
set routed_text "$wired_nets routed nets, $guided_nets by guides"
if {$wired_nets + $guided_nets == 0} {
  check keepout_signal_wires 0 "no routing in the database" "none on M1 to M4"
} else {
  check keepout_signal_wires [expr {[dict size $inside_wires] == 0}] \
    "[dict size $inside_wires] nets inside ($routed_text)" "none on M1 to M4"
}
foreach name [lrange [dict keys $inside_wires] 0 9] {
  puts "check_layout: inside net $name"
}

# Rails end at the keep-out's edge, and only M5 and higher straps cross it
set supply_shapes 0
set inside_supply 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr supply_shapes
      if {[overlaps $box $lx $ly $ux $uy] && [low_layer [shape_layers $box getBlockVia]]} {
        incr inside_supply
      }
    }
  }
}
if {$supply_shapes == 0} {
  check keepout_supply_wires 0 "no supply wires in the database" "none on M1 to M4"
} else {
  check keepout_supply_wires [expr {$inside_supply == 0}] \
    "$inside_supply shapes inside" "none on M1 to M4"
}

# ----------------------------------------------------------------------------
# Channel to the monitor
# ----------------------------------------------------------------------------

set channel_box        [lmap value $plan_channel {dbu $value}]
set access_box         [lmap value $plan_access {dbu $value}]
set obstruction_boxes  [dict create M5 {} M6 {}]
foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in {M5 M6}} {
    dict lappend obstruction_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "check_layout: obstruction %s x %.3f to %.3f, y %.3f to %.3f um" \
      $layer [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  }
}
set channel_found [expr {$channel_box in [dict get $obstruction_boxes M6]}]
set access_found  [expr {$access_box in [dict get $obstruction_boxes M5]}]
check channel_blockages [expr {$channel_found && $access_found}] \
  [format "channel %s, access %s (%d M6, %d M5 found)" \
    [expr {$channel_found ? "found" : "missing"}] [expr {$access_found ? "found" : "missing"}] \
    [llength [dict get $obstruction_boxes M6]] [llength [dict get $obstruction_boxes M5]]] \
  [format "M6 x %.3f to %.3f, M5 x %.3f to %.3f, y %.3f to %.3f um" \
    {*}[lmap i {0 2} {lindex $plan_channel $i}] {*}[lmap i {0 2 1 3} {lindex $plan_access $i}]]

# A shape counts on its own layer, and a via by each of its cut, bottom and
# top boxes, so a V6 via whose M7 pad alone reaches into the channel is no
# fault
set reach [list [expr {min([lindex $channel_box 0], [lindex $access_box 0])}] \
                [expr {min([lindex $channel_box 1], [lindex $access_box 1])}] \
                [expr {max([lindex $channel_box 2], [lindex $access_box 2])}] \
                [expr {max([lindex $channel_box 3], [lindex $access_box 3])}]]
set open_layers [lsort -unique [concat $channel_layers $access_layers]]

proc in_channel {layer lx ly ux uy} {
  global channel_box channel_layers access_box access_layers
  foreach {layers area} [list $channel_layers $channel_box $access_layers $access_box] {
    lassign $area area_lx area_ly area_ux area_uy
    if {$layer in $layers && $lx < $area_ux && $ux > $area_lx && $ly < $area_uy && $uy > $area_ly} {
      return 1
    }
  }
  return 0
}

set via_boxes [dict create]
proc via_layer_boxes {via} {
  global via_boxes
  if {![dict exists $via_boxes $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set via_boxes $via $boxes
  }
  return [dict get $via_boxes $via]
}

proc via_in_channel {via x y} {
  foreach box [via_layer_boxes $via] {
    lassign $box layer lx ly ux uy
    if {[in_channel $layer [expr {$lx + $x}] [expr {$ly + $y}] [expr {$ux + $x}] [expr {$uy + $y}]]} {
      return 1
    }
  }
  return 0
}

proc box_in_channel {box} {
  return [in_channel [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Signal and clock wires
set channel_wired  0
set channel_nets   [dict create]
set channel_shapes 0
set iterator       [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr channel_wired
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![overlaps $shape {*}$reach]} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        set inside [via_in_channel $via [$point getX] [$point getY]]
      } else {
        set inside [box_in_channel $shape]
      }
      if {$inside} {
        incr channel_shapes
        dict incr channel_nets [$net getName]
      }
    }
  }
}

# Supply straps, rails and their vias
set channel_supply     0
set channel_supply_all 0
set supply_nets        [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr channel_supply_all
      if {![overlaps $box {*}$reach]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set inside [via_in_channel $via {*}[$box getViaXY]]
      } else {
        set inside [box_in_channel $box]
      }
      if {$inside} {
        incr channel_supply
        dict incr supply_nets [$net getName]
      }
    }
  }
}

# Cells, fill, decap, taps and macros, by their masters' pins and
# obstructions placed with each instance's transform
set master_boxes [dict create]
proc master_layer_boxes {master} {
  global master_boxes open_layers
  if {![dict exists $master_boxes $master]} {
    set geometry [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend geometry {*}[$mpin getGeometry]
      }
    }
    set boxes {}
    foreach box $geometry {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        foreach via_box [via_layer_boxes [$box getTechVia]] {
          lassign $via_box layer lx ly ux uy
          lappend boxes [list $layer [expr {$lx + $x}] [expr {$ly + $y}] [expr {$ux + $x}] [expr {$uy + $y}]]
        }
      } else {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set master_boxes $master {}
    foreach box $boxes {
      if {[lindex $box 0] in $open_layers} {
        dict lappend master_boxes $master $box
      }
    }
  }
  return [dict get $master_boxes $master]
}

set channel_insts [dict create]
set inst_shapes   0
foreach inst [$block getInsts] {
  if {![overlaps [$inst getBBox] {*}$reach]} {
    continue
  }
  set boxes [master_layer_boxes [$inst getMaster]]
  if {[llength $boxes] == 0} {
    continue
  }
  set transform [$inst getTransform]
  foreach box $boxes {
    lassign $box layer lx ly ux uy
    set lower [odb::new_Point $lx $ly]
    set upper [odb::new_Point $ux $uy]
    $transform apply $lower
    $transform apply $upper
    if {[in_channel $layer [expr {min([$lower getX], [$upper getX])}] [expr {min([$lower getY], [$upper getY])}] \
                           [expr {max([$lower getX], [$upper getX])}] [expr {max([$lower getY], [$upper getY])}]]} {
      incr inst_shapes
      dict incr channel_insts [$inst getName]
    }
  }
}

# Block pins and metal fill
set channel_pins   0
set channel_bterms [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box {*}$reach] && [box_in_channel $box]} {
        incr channel_pins
        dict incr channel_bterms [$bterm getName]
      }
    }
  }
}
set channel_fill 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  if {[in_channel [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
    incr channel_fill
  }
}

set channel_text [format "wires %d nets, supply %d, instances %d, pins %d, fill %d" \
  [dict size $channel_nets] $channel_supply [dict size $channel_insts] $channel_pins $channel_fill]
set channel_limit "none on M6 in the channel, V4 to M6 in the access area"
if {$channel_wired == 0} {
  check channel_shapes 0 "no routed nets, $channel_text" $channel_limit
} elseif {$channel_supply_all == 0} {
  check channel_shapes 0 "no supply wires, $channel_text" $channel_limit
} else {
  check channel_shapes [expr {$channel_shapes + $channel_supply + $inst_shapes + $channel_pins + $channel_fill == 0}] \
    $channel_text $channel_limit
}
puts [format "check_layout: info channel shapes %d of wires, %d of supply, %d of instances (%d routed nets, %d supply shapes)" \
  $channel_shapes $channel_supply $inst_shapes $channel_wired $channel_supply_all]
set offenders [concat [lmap name [dict keys $channel_nets] {list net $name}] \
                      [lmap name [dict keys $supply_nets] {list "supply net" $name}] \
                      [lmap name [dict keys $channel_insts] {list instance $name}] \
                      [lmap name [dict keys $channel_bterms] {list pin $name}]]
foreach offender [lrange $offenders 0 9] {
  puts "check_layout: in the channel [join $offender]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_layout: $failures failures"
  puts "CHECK LAYOUT FAIL"
  exit 1
}
puts "CHECK LAYOUT PASS"
