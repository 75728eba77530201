# ----------------------------------------------------------------------------
# abstract_lef.tcl    Abstract LEF of the block for chip integration
# ----------------------------------------------------------------------------

foreach name {INPUT_DB OUTPUT_LEF ABSTRACT_SUPPLY_LAYER RUN_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "abstract_lef: $name is not set (flow/views.mk or the environment)"
  }
}

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

set dbu_per_micron [$tech getDbUnitsPerMicron]
proc um {dbu} {
  global dbu_per_micron
  return [regsub {\.?0+$} [format %.4f [expr {double($dbu) / $dbu_per_micron}]] {}]
}
proc rect {box} {
  return "[um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]]"
}

# Die less the openings, as rectangles in bands across the layer's routing
# direction. Pins on a vertical layer sit on the north and south edges, so
# horizontal bands give the fewest rectangles, and the other way round.
proc subtract {die openings direction} {
  lassign $die die_lx die_ly die_ux die_uy
  if {$direction eq "VERTICAL"} {
    set across_low $die_lx; set across_high $die_ux; set along_low $die_ly; set along_high $die_uy
    set across 0; set along 1
  } else {
    set across_low $die_ly; set across_high $die_uy; set along_low $die_lx; set along_high $die_ux
    set across 1; set along 0
  }
  set cuts [list $along_low $along_high]
  foreach box $openings {
    lappend cuts [lindex $box $along] [lindex $box [expr {$along + 2}]]
  }
  set cuts [lsort -integer -unique $cuts]

  set rects {}
  foreach band_low [lrange $cuts 0 end-1] band_high [lrange $cuts 1 end] {
    set spans {}
    foreach box $openings {
      if {[lindex $box $along] <= $band_low && [lindex $box [expr {$along + 2}]] >= $band_high} {
        lappend spans [list [lindex $box $across] [lindex $box [expr {$across + 2}]]]
      }
    }
    set position $across_low
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_low span_high
      if {$span_low > $position} {
        lappend rects [list $position $band_low $span_low $band_high]
      }
      set position [expr {max($position, $span_high)}]
    }
    if {$position < $across_high} {
      lappend rects [list $position $band_low $across_high $band_high]
    }
  }
  if {$direction eq "VERTICAL"} {
    return $rects
  }
  return [lmap box $rects {list [lindex $box 1] [lindex $box 0] [lindex $box 3] [lindex $box 2]}]
}

set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each pin shape opens its layer's obstruction by the spacing that the layer
# requires next to a shape of its width and length, so that a wire of the
# pin's own width can reach it
set supply_layer [$tech findLayer $::env(ABSTRACT_SUPPLY_LAYER)]
if {$supply_layer eq "NULL"} {
  error "abstract_lef: no layer $::env(ABSTRACT_SUPPLY_LAYER)"
}
set pins    {}
set signals 0
set supply_shapes 0
array set openings {}
foreach bterm [$block getBTerms] {
  set bterms([$bterm getName]) $bterm
}
foreach name [lsort -dictionary [array names bterms]] {
  set bterm $bterms($name)
  set shapes {}
  foreach bpin [$bterm getBPins] {
    set port {}
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set width  [expr {min([$box getDX], [$box getDY])}]
      set length [expr {max([$box getDX], [$box getDY])}]
      set clearance [$layer getSpacing $width $length]
      set opening [list [expr {max([$box xMin] - $clearance, [lindex $die_box 0])}] \
                        [expr {max([$box yMin] - $clearance, [lindex $die_box 1])}] \
                        [expr {min([$box xMax] + $clearance, [lindex $die_box 2])}] \
                        [expr {min([$box yMax] + $clearance, [lindex $die_box 3])}]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_layer} {
          error "abstract_lef: supply pin $name has a shape on [$layer getName]"
        }
        # A supply strap's opening runs the die's height, so that the
        # integrator's strap of the same width can continue across the block
        set opening [list [lindex $opening 0] [lindex $die_box 1] [lindex $opening 2] [lindex $die_box 3]]
        incr supply_shapes
      }
      lappend openings([$layer getName]) $opening
      lappend port [$layer getName] $shape
    }
    lappend shapes $port
  }
  if {[llength $shapes] == 0} {
    error "abstract_lef: port $name has no pin shape"
  }
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
  lappend pins [list $name [$bterm getIoType] [$bterm getSigType] $shapes]
}
if {$supply_shapes == 0} {
  error "abstract_lef: no supply pin shapes on $::env(ABSTRACT_SUPPLY_LAYER)"
}

# ----------------------------------------------------------------------------
# Monitor keep-out and channel
# ----------------------------------------------------------------------------

# The SoC places its thermal and process monitor in the keep-out, where the
# block has no cells and no wiring below M5.
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}
if {[llength $keepouts] != 1} {
  error "abstract_lef: [llength $keepouts] hard placement blockages, the monitor keep-out alone expected"
}
set keepout [lindex $keepouts 0]
set keepout_box [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]

# Every routing obstruction of the floorplan is an area that the block leaves
# to the SoC, and opens on its own layer. These are the square on M1 to M4,
# the channel on M6 from the east edge and the access area on M5 inside the
# square, through which the SoC's wires reach the monitor's M4 pins.
set keepout_layers {}
array set areas {}
foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set layer [$box getTechLayer]
  set area  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$layer getType] ne "ROUTING"} {
    error "abstract_lef: obstruction [rect $area] on [$layer getName], routing layers only expected"
  }
  if {$area eq $keepout_box} {
    lappend keepout_layers [$layer getName]
  }
  lappend areas([$layer getName]) $area
}
if {[llength $keepout_layers] == 0} {
  error "abstract_lef: no layer obstructed over the keep-out [rect $keepout_box]"
}

# A cut opens where the areas of the metal below and above it overlap. V4
# and V5 thus open over the access area alone, and V6 stays covered. The
# rest of the square stays covered on V4, because the block's M5 straps and
# signal wires cross it. Below V0 there are only cells, and it follows M1.
# Pin openings open no cut.
set open_areas {}
set below [list $die_box]
set cut   ""
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "CUT"} {
    set cut $name
    continue
  }
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set above {}
  if {[info exists areas($name)]} {
    set above $areas($name)
  }
  if {$cut ne ""} {
    foreach lower $below {
      foreach upper $above {
        set overlap [list [expr {max([lindex $lower 0], [lindex $upper 0])}] \
                          [expr {max([lindex $lower 1], [lindex $upper 1])}] \
                          [expr {min([lindex $lower 2], [lindex $upper 2])}] \
                          [expr {min([lindex $lower 3], [lindex $upper 3])}]]
        if {[lindex $overlap 0] < [lindex $overlap 2] && [lindex $overlap 1] < [lindex $overlap 3]} {
          lappend open_areas $cut $overlap
        }
      }
    }
  }
  foreach area $above {
    lappend open_areas $name $area
  }
  set below $above
  set cut   ""
}

set area_boxes {}
foreach {name area} $open_areas {
  lappend openings($name) $area
  if {$area ni $area_boxes} {
    lappend area_boxes $area
  }
  lappend area_layers($area) $name
}

# An area inside the square is named the access area, one reaching out of
# it the channel
lassign $keepout_box keepout_lx keepout_ly keepout_ux keepout_uy
set area_lines {}
foreach area $area_boxes {
  lassign $area lx ly ux uy
  if {$area eq $keepout_box} {
    set label "Monitor keep-out"
  } elseif {$lx >= $keepout_lx && $ly >= $keepout_ly && $ux <= $keepout_ux && $uy <= $keepout_uy} {
    set label "Access area"
  } else {
    set label "Channel"
  }
  lappend area_lines "$label [rect $area] open on $area_layers($area)"
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Every routing and cut layer below the supply layer is obstructed over the
# whole die, less the openings at the signal pins, the keep-out, the channel
# and the access area, so that the integrator routes nothing else through
# the block on M1 to M8. M8 holds the block's own straps under the M9 pins
# and is covered with the rest. On M9 only the columns of the supply straps
# stay open, so that the integrator can run its own VDD and VSS straps along
# them and nothing else. V9 and the pad layer above stay open.
set obstructions {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  set name [$layer getName]
  set layer_openings {}
  if {[info exists openings($name)]} {
    set layer_openings $openings($name)
  }
  lappend obstructions $name [subtract $die_box $layer_openings [$layer getDirection]]
  if {$layer eq $supply_layer} {
    break
  }
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

set lef [open $::env(OUTPUT_LEF) w]
puts $lef "# [file tail $::env(OUTPUT_LEF)], generated by flow/abstract_lef.tcl from commit $::env(RUN_NAME)"
foreach line $area_lines {
  puts $lef "# $line"
}
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS $dbu_per_micron ;"
puts $lef "END UNITS"
puts $lef ""

set design [$block getName]
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

foreach pin $pins {
  lassign $pin name direction use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  foreach port $shapes {
    puts $lef "    PORT"
    foreach {layer shape} $port {
      puts $lef "      LAYER $layer ;"
      puts $lef "        RECT [rect $shape] ;"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

puts $lef "  OBS"
set obstruction_count 0
foreach {layer rects} $obstructions {
  puts $lef "    LAYER $layer ;"
  foreach shape $rects {
    puts $lef "      RECT [rect $shape] ;"
    incr obstruction_count
  }
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

puts [format "abstract_lef: %d signal pins, %d supply shapes on %s, %d obstruction rectangles on %d layers" \
  $signals $supply_shapes [$supply_layer getName] $obstruction_count [expr {[llength $obstructions] / 2}]]
foreach line $area_lines {
  puts "abstract_lef: [string tolower $line 0 0]"
}
