# ----------------------------------------------------------------------------
# pdn.tcl    Rails, straps and the M8 and M9 top grid
# ----------------------------------------------------------------------------

foreach name {INPUT_DB OUTPUT_DB REPORT_DIR PDN_M5_STRAPS PDN_M6_STRAPS PDN_STACK_COLUMNS M7_MAX_WIDTH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "pdn: $name is not set (flow/settings.mk or the environment)"
  }
}
file mkdir $::env(REPORT_DIR)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails follow the rows, which end at the keep-out, so no rail enters it. The
# M5 straps may cross it. M6 and M8 both run horizontally, so M6 reaches the
# M9 straps through via stacks, whose M7 and M8 pads are the only supply
# shapes on M7. M8 has a grid of its own, since pdngen counts the area
# between an M6 strap and the M8 strap above it as a channel to repair.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch  0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch  0.54 -offset 0 -followpins
lassign $::env(PDN_M5_STRAPS) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(PDN_M6_STRAPS) m6_width m6_spacing m6_pitch m6_offset
add_pdn_stripe  -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe  -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe  -grid core -layer M9 -width 1.600 -spacing 1.200 -pitch 16.20 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider cut spacing above M6 than pdngen's default
# via arrays give. A full array under an M9 strap lands on an M7 pad 1.6 um
# across, and the deck allows M7 shapes up to 640 nm across (M7.W.2), so
# each stack is held to a few columns of cuts.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114} \
  -max_columns $::env(PDN_STACK_COLUMNS)

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe  -grid top -layer M8 -width 1.600 -spacing 1.200 -pitch 16.20 -offset 2.000
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The state banks draw 21 mW over the FIR columns, so their M4 supply pins
# get M5 straps at half the core pitch. The page macros keep the core pitch.
define_pdn_grid -name state_banks -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid state_banks -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.300
add_pdn_connect -grid state_banks -layers {M4 M5}
add_pdn_connect -grid state_banks -layers {M5 M6}

define_pdn_grid -name pages -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid pages -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_connect -grid pages -layers {M4 M5}
add_pdn_connect -grid pages -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# The floorplan obstructs the monitor's channel on M6 and its access area
# on M5 and M6. A supply shape there would stop the SoC's wires.
set channel_shapes 0
foreach obstruction [$block getObstructions] {
  set area  [$obstruction getBBox]
  set layer [[$area getTechLayer] getName]
  if {$layer ni {M5 M6}} {
    continue
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via    [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if {$layer in $layers && [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]
            && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
          incr channel_shapes
        }
      }
    }
  }
}
puts "pdn: $channel_shapes supply shapes in the monitor's channel and access area"
if {$channel_shapes > 0} {
  error "pdn: supply shapes in the monitor's channel"
}

# M7 is a vertical layer, so a shape's width is its extent in x
set m7_limit [ord::microns_to_dbu $::env(M7_MAX_WIDTH)]
set m7_widest 0
foreach via [$block getVias] {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
      set m7_widest [expr {max($m7_widest, [$box getDX])}]
    }
  }
}
puts [format "pdn: widest M7 via pad %.3f um, limit %.3f um" \
  [ord::dbu_to_microns $m7_widest] $::env(M7_MAX_WIDTH)]
if {$m7_widest > $m7_limit} {
  error "pdn: an M7 via pad is [ord::dbu_to_microns $m7_widest] um wide"
}

write_db $::env(OUTPUT_DB)
