# ----------------------------------------------------------------------------
# hold_classes.tcl    Hold endpoints and repair buffers by class
# ----------------------------------------------------------------------------

set hold_class_order {
  scan       "scan data input"
  within     "register to register, one unit"
  between    "register to register, two units"
  sram_addr  "SRAM address"
  sram_data  "SRAM write data"
  sram_enable "SRAM enables"
  sram_read  "SRAM read data to registers"
  ports      "ports"
  clk_reg    "clk_reg domain"
  sync       "synchronizers and handshake"
  reset      "reset removal"
}

# Unit of an instance, the first level of its hierarchical name
proc hold_unit {instance} {
  if {[regexp {^([^./]+)\.} $instance -> unit]} {
    return $unit
  }
  return top
}

# The database escapes the brackets in a name and the timer does not
proc hold_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc hold_sta_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc hold_is_sram {instance} {
  set inst [[ord::get_db_block] findInst [hold_db_name $instance]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# Flops with an asynchronous clear or set have no scan twin
proc hold_is_async_flop {instance} {
  set inst [[ord::get_db_block] findInst [hold_db_name $instance]]
  return [expr {$inst ne "NULL" && [string match DFFASR* [[$inst getMaster] getName]]}]
}

# Clock pins of the flops that drive an SRAM's inputs, through at most a few
# combinational cells
proc input_register_clocks {inst} {
  set clocks {}
  set seen   {}
  set queue  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend queue [list [$iterm getNet] 0]
    }
  }
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]] || $depth > 4} {
      continue
    }
    dict set seen [$net getName] 1
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      dict set clocks [hold_sta_name [$driver getName]]/CLK 1
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [list [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [dict keys $clocks]
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Worst hold path of every endpoint under the limit at one corner, as a dict
# from endpoint pin to class, slack and the capture less launch clock
# arrival in ps, the capture edge taken with its uncertainty and its
# reconvergence credit. A path lists its pins from the end back to the clock
# source, and the launch clock pin is the one before the first data pin.
# Each path is read in full before any pin property is asked for, since
# that search frees the paths.
proc hold_endpoints {corner limit} {
  set records {}
  set path_ends [find_timing_paths -path_delay min -corner $corner -slack_max $limit \
                   -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $path_ends {
    set names [lmap pin [lreverse [[$path_end path] pins]] {get_full_name $pin}]
    set launch_pin ""
    set start_inst ""
    for {set index 1} {$index < [llength $names]} {incr index} {
      if {[regexp {^(.*)/(CLK|clk)$} [lindex $names [expr {$index - 1}]] -> instance]
          && [regexp {^(.*)/(QN|Q|rd_out\[\d+\])$} [lindex $names $index] -> data_instance]
          && $instance eq $data_instance} {
        set launch_pin [lindex $names [expr {$index - 1}]]
        set start_inst $instance
      }
    }
    # Required time less the hold time is the capture edge with the
    # uncertainty and the reconvergence credit
    set capture [expr {([$path_end data_required_time] - [$path_end margin]) * 1e12}]
    lappend records [list [lindex $names end] $start_inst $launch_pin \
      [expr {[$path_end slack] * 1e12}] $capture \
      [$path_end check_role] [$path_end is_output_delay] [get_name [$path_end target_clk]]]
  }

  set endpoints {}
  foreach record $records {
    lassign $record end_pin start_inst launch_pin slack capture role output_delay clock
    set end_inst ""
    set end_port ""
    regexp {^(.*)/([^/]+)$} $end_pin -> end_inst end_port

    if {$role eq "removal"} {
      set class reset
    } elseif {$start_inst eq "" || $output_delay} {
      set class ports
    } elseif {[hold_is_async_flop $start_inst] || [hold_is_async_flop $end_inst]} {
      set class sync
    } elseif {$end_port eq "SI"} {
      set class scan
    } elseif {$clock eq "clk_reg"} {
      set class clk_reg
    } elseif {[hold_is_sram $end_inst]} {
      switch -glob $end_port {
        addr_in* { set class sram_addr }
        wd_in*   { set class sram_data }
        default  { set class sram_enable }
      }
    } elseif {[hold_is_sram $start_inst]} {
      set class sram_read
    } elseif {[hold_unit $start_inst] eq [hold_unit $end_inst]} {
      set class within
    } else {
      set class between
    }

    set skew ""
    if {$launch_pin ne ""} {
      set skew [expr {$capture - [get_property [get_pins $launch_pin] arrival_min_rise]}]
    }
    dict set endpoints $end_pin [list $class $slack $skew]
  }
  return $endpoints
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# Endpoint pins in the fanout of a net, through combinational cells
proc hold_fanout_endpoints {net endpoints} {
  set found {}
  set seen  {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      set name [hold_sta_name [$bterm getName]]
      if {[dict exists $endpoints $name]} {
        lappend found $name
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [hold_sta_name [$inst getName]]/[[$iterm getMTerm] getName]
      if {[dict exists $endpoints $name]} {
        lappend found $name
        continue
      }
      if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Each repair buffer counts for the class of the worst endpoint in its
# fanout, or as unmatched when none of them was under the limit
proc hold_buffer_classes {endpoints buffers} {
  set counts {}
  foreach buffer $buffers {
    set inst  [[ord::get_db_block] findInst $buffer]
    set class unmatched
    set worst ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach name [hold_fanout_endpoints [$iterm getNet] $endpoints] {
        lassign [dict get $endpoints $name] end_class slack
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set class $end_class
        }
      }
    }
    dict incr counts $class
  }
  return $counts
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc write_hold_classes {file_name title endpoints buffer_counts margin} {
  global hold_class_order
  set report [open $file_name w]
  puts $report $title
  puts $report [format "Hold at the fast corner before repair, endpoints under the %s ps margin." $margin]
  puts $report "Skew is the capture less the launch clock arrival in ps, with derates, the 8 ps"
  puts $report "uncertainty and the reconvergence credit, so two flops on one leaf show about 8 ps."
  puts $report ""
  set header [format "%-34s %9s %9s %9s %11s %8s %9s %9s" class failing repaired worst_ps total_ps buffers skew_mean skew_max]
  puts $report $header
  puts $report [string repeat - [string length $header]]
  set total_failing  0
  set total_repaired 0
  set total_buffers  0
  set total_slack    0.0
  foreach {class label} [concat $hold_class_order [list unmatched "no endpoint under the margin"]] {
    set failing  0
    set repaired 0
    set worst    ""
    set negative 0.0
    set skews    {}
    dict for {pin record} $endpoints {
      lassign $record end_class slack skew
      if {$end_class ne $class} {
        continue
      }
      incr repaired
      if {$slack < 0} {
        incr failing
        set negative [expr {$negative + $slack}]
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$skew ne ""} {
        lappend skews $skew
      }
    }
    set buffers [expr {[dict exists $buffer_counts $class] ? [dict get $buffer_counts $class] : 0}]
    if {$repaired == 0 && $buffers == 0} {
      continue
    }
    set skew_mean [expr {[llength $skews] ? [format %.1f [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]] : "-"}]
    set skew_max  [expr {[llength $skews] ? [format %.1f [tcl::mathfunc::max {*}$skews]] : "-"}]
    puts $report [format "%-34s %9d %9d %9s %11.1f %8d %9s %9s" $label $failing $repaired \
      [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $negative $buffers $skew_mean $skew_max]
    incr total_failing  $failing
    incr total_repaired $repaired
    incr total_buffers  $buffers
    set total_slack [expr {$total_slack + $negative}]
  }
  puts $report [string repeat - [string length $header]]
  puts $report [format "%-34s %9d %9d %9s %11.1f %8d" all $total_failing $total_repaired "" $total_slack $total_buffers]
  puts $report ""
  close $report
}
