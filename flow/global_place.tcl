# ----------------------------------------------------------------------------
# global_place.tcl    Timing-driven placement and scan stitching
# ----------------------------------------------------------------------------

foreach name {INPUT_DB OUTPUT_DB REPORT_DIR SLOW_LIB_FILES SDC_FUNC SET_RC_TCL BUFFER_CELL
              DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER SCAN_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "global_place: $name is not set (flow/settings.mk or the environment)"
  }
}
file mkdir $::env(REPORT_DIR)

# Placement is timed at the slow corner alone. A second corner made each
# repair move several times slower, and hold waits for the clock tree.
read_db $::env(INPUT_DB)
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_sdc $::env(SDC_FUNC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Target density is the movable cells' share of the rows plus ten points,
# which leaves room for repair and hold buffers beside the macros' pins.
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  if {[$inst isFixed]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) ne ""} {
  set density $::env(PLACE_DENSITY)
} else {
  set density [format %.2f [expr {min(0.85, $cell_area / $free_area + 0.10)}]]
}
puts [format "global_place: cells fill %.1f%% of the rows, target density %.2f" \
  [expr {100.0 * $cell_area / $free_area}] $density]

global_placement -timing_driven -routability_driven -density $density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Clock port behind a flop's clock pin, through buffers, inverters and
# clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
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
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Up the west half of a group and down its east half, so that a chain starts
# and ends near its scan pins on the south edge
proc snake_order {insts} {
  set points {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set by_x   [lsort -integer -index 1 $points]
  set middle [expr {[llength $by_x] / 2}]
  set west   [lsort -integer -index 2 [lrange $by_x 0 [expr {$middle - 1}]]]
  set east   [lsort -integer -decreasing -index 2 [lrange $by_x $middle end]]
  set order  {}
  foreach point [concat $west $east] {
    lappend order [lindex $point 0]
  }
  return $order
}

proc port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "global_place: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Scan input to SI, each QN to the next SI, the last QN to the scan output.
# The output port leaves its tie cell, which is removed once it drives
# nothing else.
proc stitch_chain {block chain insts} {
  set net [port_net $block "scan_in\[$chain\]"]
  set index 0
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$index"]
      $output connect $net
    }
    incr index
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
      }
    }
  }
  $out_port connect $net
}

set core_flops {}
set reg_flops  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  switch $clock {
    clk_core { lappend core_flops $inst }
    clk_reg  { lappend reg_flops $inst }
    default  { error "global_place: scan flop [$inst getName] is clocked from '$clock'" }
  }
}

# Chain 11 takes the register port's clock domain. The core flops are cut
# into equal stripes by x, chain 0 in the west, to match the scan pins.
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set by_x {}
foreach inst $core_flops {
  lappend by_x [list $inst [[$inst getBBox] xMin]]
}
set by_x [lsort -integer -index 1 $by_x]
set count [llength $by_x]

set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-8s %-6s %s" chain clock flops "first / last"]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  set stripe {}
  foreach point [lrange $by_x $first $last] {
    lappend stripe [lindex $point 0]
  }
  set order [snake_order $stripe]
  stitch_chain $block $chain $order
  puts $report [format "%-6d %-8s %-6d %s / %s" $chain clk_core [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
set order [snake_order $reg_flops]
stitch_chain $block $core_chains $order
puts $report [format "%-6d %-8s %-6d %s / %s" $core_chains clk_reg [llength $order] \
  [[lindex $order 0] getName] [[lindex $order end] getName]]
close $report
puts "global_place: [llength $core_flops] core flops on $core_chains chains, [llength $reg_flops] on chain $core_chains"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port meets the core through a buffer of its own. This comes after
# stitching, so that the scan ports get theirs. buffer_ports leaves out the
# clocks and the inputs under case analysis, so scan_en and test_mode get
# their buffers from insert_buffer.
set cells_before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell $::env(BUFFER_CELL)

foreach port_name {scan_en test_mode} {
  set box [[$block findBTerm $port_name] getBBox]
  set x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y   [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell $::env(BUFFER_CELL) -net [get_nets [[[$block findBTerm $port_name] getNet] getName]] \
    -location [list $x $y] -buffer_name port_buffer_$port_name
}
puts "global_place: [expr {[llength [$block getInsts]] - $cells_before}] port buffers"

# Buffers from repair join the supply nets
global_connect

write_db $::env(OUTPUT_DB)
