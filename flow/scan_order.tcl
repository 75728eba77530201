# ----------------------------------------------------------------------------
# scan_order.tcl    Scan chains reordered by clock tree leaf
# ----------------------------------------------------------------------------

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Scan flop or input port behind a scan input net, through buffers, and the
# buffers passed on the way
proc scan_source {net} {
  set buffers {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] $buffers]
        }
      }
      error "scan_order: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst $buffers]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "scan_order: [$inst getName] on a scan link is not a buffer"
    }
    lappend buffers $inst
    set net [[lindex $inputs 0] getNet]
  }
  error "scan_order: no source within 16 buffers of [$net getName]"
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Each chain as its port number, entry net, flops in order and the buffers
# on its links. The entry net feeds the first flop's scan input.
proc scan_chains {block} {
  set next    {}
  set heads   {}
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    lassign [scan_source $net] kind source passed
    if {$kind eq "port"} {
      if {![regexp {^scan_in\[(\d+)\]$} $source -> chain]} {
        error "scan_order: [$inst getName] is fed from port $source"
      }
      dict set heads $chain [list $inst $net]
    } else {
      if {[dict exists $next [$source getName]]} {
        error "scan_order: [$source getName] feeds two scan inputs"
      }
      dict set next [$source getName] $inst
      set buffers [concat $buffers $passed]
    }
  }
  set chains {}
  foreach chain [lsort -integer [dict keys $heads]] {
    lassign [dict get $heads $chain] inst entry
    set flops {}
    while {1} {
      lappend flops $inst
      if {![dict exists $next [$inst getName]]} {
        break
      }
      set inst [dict get $next [$inst getName]]
    }
    lappend chains [list $chain $entry $flops]
  }
  return [list $chains $buffers]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flops are grouped by the clock net at their clock pins, which the tree's
# sink clustering keeps within one small area. Groups follow the stitched
# chain's snake by their centres, and within each run of a few groups near
# one another the latest clocked group goes first, so that a link between
# groups mostly runs from a later to an earlier capture clock.
proc scan_new_order {flops arrivals window radius} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set points {}
  dict for {net members} $groups {
    set x 0.0
    set y 0.0
    set sum 0.0
    foreach inst $members {
      lassign [scan_center $inst] cx cy
      set x   [expr {$x + $cx}]
      set y   [expr {$y + $cy}]
      set sum [expr {$sum + [dict get $arrivals [$inst getName]]}]
    }
    set count [llength $members]
    lappend points [list $net [expr {$x / $count}] [expr {$y / $count}] [expr {$sum / $count}]]
  }
  set by_x   [lsort -real -index 1 $points]
  set middle [expr {[llength $by_x] / 2}]
  set snake  [concat [lsort -real -index 2 [lrange $by_x 0 [expr {$middle - 1}]]] \
                     [lsort -real -decreasing -index 2 [lrange $by_x $middle end]]]

  # A run ends early at a group whose centre is further than the radius
  # from the run's first, so that no link crosses the stripe's length
  set ordered_groups {}
  set limit [ord::microns_to_dbu $radius]
  set first 0
  while {$first < [llength $snake]} {
    lassign [lrange [lindex $snake $first] 1 2] x0 y0
    set last $first
    while {$last + 1 < [llength $snake] && $last + 1 - $first < $window} {
      lassign [lrange [lindex $snake [expr {$last + 1}]] 1 2] x y
      if {abs($x - $x0) + abs($y - $y0) > $limit} {
        break
      }
      incr last
    }
    set ordered_groups [concat $ordered_groups [lsort -real -decreasing -index 3 [lrange $snake $first $last]]]
    set first [expr {$last + 1}]
  }

  # Nearest neighbour within each group, from the end of the one before
  lassign [scan_center [lindex $flops 0]] last_x last_y
  set order {}
  foreach point $ordered_groups {
    set left [dict get $groups [lindex $point 0]]
    while {[llength $left] > 0} {
      set best_index 0
      set best_dist  ""
      for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [scan_center [lindex $left $index]] x y
        set dist [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$best_dist eq "" || $dist < $best_dist} {
          set best_index $index
          set best_dist  $dist
        }
      }
      set inst [lindex $left $best_index]
      set left [lreplace $left $best_index $best_index]
      lappend order $inst
      lassign [scan_center $inst] last_x last_y
    }
  }
  return $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# The scan output port keeps its buffers, whose first input moves from the
# old last flop's output to the new one's. A repair buffer on the way can
# also drive functional loads, and moving its input would move them too, so
# the walk stops at the first net with a load beside the exit path.
proc scan_exit_pin {block chain old_last} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net  [$port getNet]
  set pin  $port
  set exit ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      error "scan_order: scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    if {$inst eq $old_last} {
      if {$exit ne ""} {
        return $exit
      }
      return $pin
    }
    if {$exit eq "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      set exit $pin
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin $iterm
        set net [$iterm getNet]
      }
    }
  }
  error "scan_order: scan_out\[$chain\] is not reached from [$old_last getName]"
}

proc scan_restitch {block chain entry old_order new_order} {
  set exit_pin [scan_exit_pin $block $chain [lindex $old_order end]]
  set net $entry
  foreach inst $new_order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $exit_pin disconnect
  $exit_pin connect $net
}

# Buffers left on the old links drive nothing once the chains are stitched
# again, and are removed with their nets, repeatedly since they can be in
# series
proc scan_remove_idle {buffers} {
  set removed 0
  set left    $buffers
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $left {
      set output "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set output [$iterm getNet]
        }
      }
      if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
        lappend kept $inst
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
    set left $kept
  }
  return $removed
}

# Total and longest link of a chain in um, centre to centre
proc scan_link_length {flops} {
  set length  0
  set longest 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    lassign [scan_center [lindex $flops [expr {$index - 1}]]] x0 y0
    lassign [scan_center [lindex $flops $index]] x1 y1
    set link    [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set length  [expr {$length + $link}]
    set longest [expr {max($longest, $link)}]
  }
  return [list [ord::dbu_to_microns $length] [ord::dbu_to_microns $longest]]
}
