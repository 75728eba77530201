# ----------------------------------------------------------------------------
# scan.tcl    Swap flops for their scan twins
# ----------------------------------------------------------------------------

foreach name {INPUT_DB OUTPUT_DB REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan: $name is not set (flow/settings.mk or the environment)"
  }
}
file mkdir $::env(REPORT_DIR)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# scan_replace crashes on ASAP7, so each DFFHQN is rebuilt as the SDFH of the
# same drive and Vt under the same name. SDFH has only QN, like DFFHQN. Flops
# with an asynchronous clear or set (the synchronizers, the reset
# synchronizers and the port handshake flops) have no scan twin and stay as
# they are, which also keeps them off the chains. The synchronizers' stages
# are kept by name as well, in case one is ever built without a clear.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]
      || [regexp {(^|[./])stage_[12](\$|$)} [$inst getName]]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name        [$inst getName]
  set location    [$inst getLocation]
  set orientation [$inst getOrient]
  set status      [$inst getPlacementStatus]
  set nets        {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORT_DIR)/scan_swap.rpt w]
puts $report "scan flops      $swapped"
puts $report "sequential kept [llength $kept]"
foreach line [lsort $kept] {
  puts $report "  $line"
}
close $report
puts "scan: $swapped flops swapped, [llength $kept] sequential cells kept off the chains"
if {$swapped == 0} {
  error "scan: no flop was swapped"
}

write_db $::env(OUTPUT_DB)
