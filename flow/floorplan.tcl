# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, keep-out, macros, pins and taps
# ----------------------------------------------------------------------------

foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES NETLIST OUTPUT_DB REPORT_DIR
              PLACE_SITE MAKE_TRACKS TAPCELL_TCL MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
              CORE_UTILIZATION PDN_M5_STRAPS PDN_M6_STRAPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "floorplan: $name is not set (flow/settings.mk or the environment)"
  }
}
file mkdir $::env(REPORT_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design kinneret_lbt

set block [ord::get_db_block]
proc dbu {microns} { return [ord::microns_to_dbu $microns] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }
proc snap_up {value step}   { return [expr {ceil($value / $step - 1e-9) * $step}] }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is the outline. Its core is inset by 1.08 um on each side for the
# pins, and the whole is sized so that the synthesized cells and the macros
# fill CORE_UTILIZATION percent of the core at a width of 1.5 heights.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} { break }
}
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]
set grid_x      [expr {2 * $site_width}]
set grid_y      $row_height
set aspect      1.5
set margin_x    [expr {10 * $grid_x}]
set margin_y    [expr {4 * $grid_y}]

set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

# (aspect * h - 2 mx) (h - 2 my) = core_target, solved for the die height h
set qa          $aspect
set qb          [expr {-2.0 * ($margin_x + $aspect * $margin_y)}]
set qc          [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height  [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]
set core_height [snap_up [expr {$die_height - 2 * $margin_y}] $row_height]
set die_height  [expr {$core_height + 2 * $margin_y}]
set die_width   [snap_up [expr {$aspect * $die_height}] $grid_x]

# A drop-in grade takes its die as given, which must lie on the grid
if {[info exists ::env(DIE_SIZE)] && $::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) die_width die_height
  if {abs($die_width / $grid_x - round($die_width / $grid_x)) > 1e-6
      || abs(($die_height - 2 * $margin_y) / $row_height - round(($die_height - 2 * $margin_y) / $row_height)) > 1e-6} {
    error "floorplan: DIE_SIZE $::env(DIE_SIZE) is off the placement grid"
  }
  set core_height [expr {$die_height - 2 * $margin_y}]
}
set core_width  [expr {$die_width - 2 * $margin_x}]

initialize_floorplan \
  -site      $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(MAKE_TRACKS)

set core_lx     $margin_x
set core_ly     $margin_y
set core_ux     [expr {$die_width - $margin_x}]
set core_uy     [expr {$die_height - $margin_y}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $macro_area $utilization]

# ----------------------------------------------------------------------------
# Keep-out for the thermal and process monitor
# ----------------------------------------------------------------------------

# A square of 6% of the outline centred at (60% W, 45% H), each edge rounded
# outward to the grid so that the monitor's whole square stays covered. The
# north and south edges lie on row centres, because pdngen trims a rail that
# runs along an obstruction's edge and so left the rows beside it unpowered.
set keepout_side [expr {sqrt(0.06 * $die_width * $die_height)}]
set keepout_cx   [expr {0.60 * $die_width}]
set keepout_cy   [expr {0.45 * $die_height}]
set keepout_lx   [snap_down [expr {$keepout_cx - $keepout_side / 2}] $grid_x]
set keepout_ux   [snap_up   [expr {$keepout_cx + $keepout_side / 2}] $grid_x]
set half_row     [expr {$grid_y / 2}]
set keepout_ly   [expr {[snap_down [expr {$keepout_cy - $keepout_side / 2 - $half_row}] $grid_y] + $half_row}]
set keepout_uy   [expr {[snap_up   [expr {$keepout_cy + $keepout_side / 2 - $half_row}] $grid_y] + $half_row}]
set keepout_box  [list [dbu $keepout_lx] [dbu $keepout_ly] [dbu $keepout_ux] [dbu $keepout_uy]]

set keepout [odb::dbBlockage_create $block {*}$keepout_box]
foreach layer_name {M1 M2 M3 M4} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer {*}$keepout_box
}
puts [format "floorplan: keep-out x %.3f to %.3f, y %.3f to %.3f um (%.2f%% of the die)" \
  $keepout_lx $keepout_ux $keepout_ly $keepout_uy \
  [expr {100.0 * ($keepout_ux - $keepout_lx) * ($keepout_uy - $keepout_ly) / ($die_width * $die_height)}]]

# ----------------------------------------------------------------------------
# Channel from the monitor to the east edge
# ----------------------------------------------------------------------------

# The SoC reaches the monitor's M4 pins on M6 from the east edge, which
# carries no pin below the TX output. The channel fills the gap between the
# two M6 strap pairs nearest the square's centre line, and an access area in
# the square, between two M5 strap pairs, is open on M5 and M6 as well, so
# that the SoC can drop through V5 and V4 onto the pins.

# Both keep the wide-metal spacing and one track more from the straps.
# pdngen cuts back a strap that touches an obstruction's spacing halo.
lassign $::env(PDN_M5_STRAPS) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(PDN_M6_STRAPS) m6_width m6_spacing m6_pitch m6_offset
set m5_layer      [[ord::get_db_tech] findLayer M5]
set m6_layer      [[ord::get_db_tech] findLayer M6]
set m5_clearance  [ord::dbu_to_microns [expr {[$m5_layer getSpacing [dbu $m5_width] [dbu $keepout_side]] + [$m5_layer getPitch]}]]
set m6_clearance  [ord::dbu_to_microns [expr {[$m6_layer getSpacing [dbu $m6_width] [dbu $keepout_side]] + [$m6_layer getPitch]}]]

# A strap pair starts with a strap centred at the offset and ends one
# spacing and one width further on
set m6_pair       [expr {$m6_width + $m6_spacing + $m6_width}]
set m6_index      [expr {round(($keepout_cy - $core_ly - $m6_offset + $m6_width / 2 - ($m6_pair + $m6_pitch) / 2) / $m6_pitch)}]
set m6_first      [expr {$core_ly + $m6_offset + $m6_index * $m6_pitch - $m6_width / 2}]
set channel_ly    [expr {$m6_first + $m6_pair + $m6_clearance}]
set channel_uy    [expr {$m6_first + $m6_pitch - $m6_clearance}]

set m5_pair       [expr {$m5_width + $m5_spacing + $m5_width}]
set m5_index      [expr {int(floor(($keepout_ux - $core_lx - $m5_offset + $m5_width / 2) / $m5_pitch)) - 1}]
set m5_first      [expr {$core_lx + $m5_offset + $m5_index * $m5_pitch - $m5_width / 2}]
set access_lx     [expr {$m5_first + $m5_pair + $m5_clearance}]
set access_ux     [expr {$m5_first + $m5_pitch - $m5_clearance}]

if {$channel_ly < $keepout_ly || $channel_uy > $keepout_uy || $access_lx < $keepout_lx || $access_ux > $keepout_ux} {
  error "floorplan: the monitor's access area leaves the keep-out"
}
set channel_box   [list [dbu $access_lx] [dbu $channel_ly] [dbu $die_width] [dbu $channel_uy]]
set access_box    [list [dbu $access_lx] [dbu $channel_ly] [dbu $access_ux] [dbu $channel_uy]]
odb::dbObstruction_create $block $m6_layer {*}$channel_box
odb::dbObstruction_create $block $m5_layer {*}$access_box
puts [format "floorplan: channel M6 x %.3f to %.3f, y %.3f to %.3f um (%d tracks)" \
  $access_lx $die_width $channel_ly $channel_uy \
  [expr {int(($channel_uy - $channel_ly) / [ord::dbu_to_microns [$m6_layer getPitch]])}]]
puts [format "floorplan: access area M5 and M6 x %.3f to %.3f, y %.3f to %.3f um" \
  $access_lx $access_ux $channel_ly $channel_uy]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# fakeram pins sit on the LEF's west edge, so a macro whose pins face east is
# mirrored about the y axis (MY).
array set state_macro {}
array set page_macro  {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram_256x64" && [regexp {state_([eo])([0-2])} [$inst getName] -> bank column]} {
    set state_macro($bank$column) $inst
  } elseif {$master_name eq "fakeram7_256x32" && [regexp {page_([ab])} [$inst getName] -> page]} {
    set page_macro($page) $inst
  }
}
if {[array size state_macro] != 6 || [array size page_macro] != 2} {
  error "floorplan: found [array size state_macro] state macros and [array size page_macro] page macros, expected 6 and 2"
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set state_width  [ord::dbu_to_microns [[$state_macro(e0) getMaster] getWidth]]
set state_height [ord::dbu_to_microns [[$state_macro(e0) getMaster] getHeight]]
set page_width   [ord::dbu_to_microns [[$page_macro(a) getMaster] getWidth]]
set page_height  [ord::dbu_to_microns [[$page_macro(a) getMaster] getHeight]]

# The FIR state banks stand in three columns, even above odd, centred in
# height. Column A sits on the west core edge with its pins east, column B
# faces it across a shared channel, and column C stands back to back with B,
# pins east into the FIR output channel.

# Channels are a tenth of the die wide, and never so narrow that their rows,
# less the macros' halos, fall under the 14 um that keeps a row's taps.
set shortest_row  14.0
set channel       [snap_up [expr {max($shortest_row + 2 * $::env(MACRO_ROWS_HALO_X), 0.10 * $die_width)}] $grid_x]
# The lowest read pin of a state macro stands 48 nm above its edge, and M4's
# wide-metal rule wants 72 nm to the obstruction of a macro abutting below,
# so the banks of a column stand one row apart
set stack_gap     $grid_y
set stack_ly      [expr {$core_ly + [snap_down [expr {($core_height - 2 * $state_height - $stack_gap) / 2}] $grid_y]}]
set stack_uy      [expr {$stack_ly + 2 * $state_height + $stack_gap}]
set column_x(0)   $core_lx
set column_x(1)   [expr {$column_x(0) + $state_width + $channel}]
set column_x(2)   [expr {$column_x(1) + $state_width}]
set column_orient {MY R0 MY}

foreach column {0 1 2} {
  set orientation [lindex $column_orient $column]
  place_at $state_macro(o$column) $column_x($column) $stack_ly $orientation
  place_at $state_macro(e$column) $column_x($column) [expr {$stack_ly + $state_height + $stack_gap}] $orientation
}
set fir_channel_lx [expr {$column_x(2) + $state_width}]

# The TX mask pages sit flush with the north core edge above the keep-out,
# page A pins east and page B pins west across the channel that holds the page
# logic, with the TX datapath east of page B.
set page_y        [expr {$core_ly + [snap_down [expr {$core_height - $page_height}] $grid_y]}]
set page_b_x      [snap_down [expr {$core_ux - $channel - $page_width}] $grid_x]
set page_a_x      [snap_down [expr {$page_b_x - $channel - $page_width}] $grid_x]
place_at $page_macro(a) $page_a_x $page_y MY
place_at $page_macro(b) $page_b_x $page_y R0

if {$page_y < $keepout_uy && $page_a_x < $keepout_ux} {
  error "floorplan: page macros overlap the keep-out"
}
if {$page_a_x < $fir_channel_lx + $shortest_row} {
  error "floorplan: page macros overlap the FIR region"
}
if {$stack_ly - $core_ly < 8.0 || $core_uy - $stack_uy < 8.0} {
  error "floorplan: no room for the sensing and register pins beside the state macros"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each interface is spread evenly in bit order over its span of one edge.
proc place_edge_pins {ports edge from to} {
  set die     [[ord::get_db_block] getDieArea]
  set count   [llength $ports]
  set step    [expr {($to - $from) / $count}]
  set index   0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set layer M4; set location [list 0 $along] }
      east  { set layer M4; set location [list [ord::dbu_to_microns [$die xMax]] $along] }
      north { set layer M5; set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      south { set layer M5; set location [list $along 0] }
    }
    if {$layer eq "M4"} { set size {0.192 0.024} } else { set size {0.024 0.192} }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# Ports of one interface, buses in bit order
proc interface_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

set sense_ports   [interface_ports {sense_*}]
set reg_ports     [interface_ports {reg_* clk_reg rst_reg_n}]
set status_ports  [interface_ports {status_*}]
set txin_ports    [interface_ports {txin_*}]
set txout_ports   [interface_ports {txout_*}]
set control_ports [interface_ports {clk_core rst_core_n scan_en test_mode}]
set scan_ports    {}
foreach chain {11 0 1 2 3 4 5 6 7 8 9 10} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}

place_edge_pins $sense_ports  west  [expr {$core_ly + 2.0}] [expr {$stack_ly - 2.0}]
place_edge_pins $reg_ports    west  [expr {$stack_uy + 2.0}] [expr {$core_uy - 2.0}]
place_edge_pins $status_ports north [expr {$keepout_lx - 8.0}] [expr {$page_a_x - 1.0}]
place_edge_pins $txin_ports   north [expr {$page_a_x + $page_width + 1.0}] [expr {$core_ux - 2.0}]
place_edge_pins $txout_ports  east  [expr {0.65 * $die_height}] [expr {0.97 * $die_height}]

# Clock, reset and test in the middle of the south edge. The scan pairs are
# spread along it west to east, chain 11 of the register port first.
set control_span 6.0
place_edge_pins $control_ports south [expr {0.5 * $die_width - $control_span / 2}] [expr {0.5 * $die_width + $control_span / 2}]
set scan_west [lrange $scan_ports 0 11]
set scan_east [lrange $scan_ports 12 end]
place_edge_pins $scan_west south [expr {$core_lx + 2.0}] [expr {0.5 * $die_width - $control_span}]
place_edge_pins $scan_east south [expr {0.5 * $die_width + $control_span}] [expr {$core_ux - 2.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a side: $unplaced"
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows end at the keep-out's edge, so that no rail and no tap reaches into it.
# tapcell cuts them at the macros' halos but not at a placement blockage.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [lindex $keepout_box 3] || [$box yMax] <= [lindex $keepout_box 1]} {
    continue
  }
  set name        [$row getName]
  set site        [$row getSite]
  set orientation [$row getOrient]
  set pitch       [$row getSpacing]
  set origin_x    [$box xMin]
  set origin_y    [$box yMin]
  set west_sites  [expr {([lindex $keepout_box 0] - $origin_x) / $pitch}]
  set east_x      [expr {$origin_x + int(ceil(double([lindex $keepout_box 2] - $origin_x) / $pitch)) * $pitch}]
  set east_sites  [expr {([$box xMax] - $east_x) / $pitch}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orientation HORIZONTAL $west_sites $pitch
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orientation HORIZONTAL $east_sites $pitch
  }
}

source $::env(TAPCELL_TCL)

write_db $::env(OUTPUT_DB)
