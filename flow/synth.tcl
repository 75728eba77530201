# ----------------------------------------------------------------------------
# synth.tcl    Yosys synthesis to ASAP7 standard cells
# ----------------------------------------------------------------------------

yosys -import

set top     $::env(DESIGN)
set reports $::env(REPORT_DIR)
set work    $::env(WORK_DIR)
file mkdir $reports $work

# ----------------------------------------------------------------------------
# Libraries and RTL
# ----------------------------------------------------------------------------

# Kit cells instantiated in the RTL (clock gates) and the SRAMs stay black
# boxes of their Liberty views.
foreach lib [concat $::env(SYNTH_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -lib $lib
}

read_slang --top $top --threads $::env(THREADS) {*}$::env(RTL_FILES)
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Adders get a Kogge-Stone carry tree. The kit's full and half adders (FAx1,
# HAxp5) are never mapped, since they are too slow for the core clock.
synth -top $top -flatten -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

check -assert
select -assert-none t:\$_DLATCH*
select -assert-none t:\$mem*

# Flops are named after their registers, for equivalence and the SDC
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# The accumulators (four subbands of 36 bits) must keep their names
select -assert-min 144 n:*energy_accumulator* t:*DFF* %i

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}

dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

# ABC sees SLVT cells at half again the area of their LVT twins, so that its
# area recovery keeps them to the paths where their speed counts. Both have
# the same real area, and without the penalty SLVT took a sixth of the FFT.
set real_liberty {}
set abc_liberty  {}
foreach lib $::env(ABC_LIB_FILES) {
    lappend real_liberty -liberty $lib
    if {[string match *_SLVT_* $lib]} {
        set input [open $lib rb]
        set text [read $input]
        close $input
        if {[string match *.gz $lib]} {
            set text [zlib gunzip $text]
        }
        set lib [file join $work [string map {.gz {}} [file tail $lib]]]
        set output [open $lib w]
        foreach line [split $text \n] {
            if {[regexp {^(\s*area\s*:\s*)([0-9.eE+-]+)(.*)$} $line -> head area tail]} {
                set line "$head[expr {$area * $::env(SLVT_AREA_FACTOR)}]$tail"
            }
            puts $output $line
        }
        close $output
    }
    lappend abc_liberty -liberty $lib
}

set constraints [file join $work abc.constr]
set output [open $constraints w]
puts $output "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $output "set_load $::env(ABC_LOAD_FF)"
close $output

# ABC maps each cone for its shortest delay and then buffers and sizes it
# without giving any of that delay back. A delay target of one period let it
# recover area up to a figure that its model, without derates, uncertainty
# or flop timing, reaches early: 1% less area cost 176 ps of slack.
set abc_script "&get -n; &st; &dch; &nf; &put; buffer -c; topo; stime -c; upsize -c; dnsize -c"

# The accumulator loop, the input cone of the accumulators back to the flops
# before them, is mapped first and alone, with SLVT at its real area. Mapped
# with the rest, its cones were relaxed up to the block's longest path and
# were the first to fail after placement (slack 57 ps there, 198 alone).
select -set accumulator_loop n:*energy_accumulator* t:*DFF* %i {%x:+[D]} {%ci*:-[QN]}
abc -script +[string map {" " ,} $abc_script] {*}$real_liberty {*}$dont_use -constr $constraints @accumulator_loop

abc -script +[string map {" " ,} $abc_script] {*}$abc_liberty {*}$dont_use -constr $constraints

hilomap -hicell $::env(TIEHI_CELL) H -locell $::env(TIELO_CELL) L
splitnets
opt_clean -purge
insbuf -buf $::env(BUFFER_CELL) A Y
tee -q -o [file join $reports synth_check.rpt] check -assert -mapped

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set liberty {}
foreach lib $::env(SLOW_LIB_FILES) {
    lappend liberty -liberty $lib
}
set statistics [tee -q -s result.string -o [file join $reports synth_stat.rpt] stat {*}$liberty]
regexp {Chip area for module [^:]*:\s*([0-9.]+)} $statistics -> total_area

proc count_cells {selection} {
    set names [string trim [tee -q -s result.string select -list {*}$selection]]
    return [llength [split $names \n]]
}

set cells         [count_cells t:*]
set macros        [count_cells t:fakeram*]
set standard      [expr {$cells - $macros}]
set buffers       [count_cells t:BUF*]
set ties          [count_cells {t:TIEHI* t:TIELO*}]
set flops         [count_cells t:DFF*]
set clock_gates   [count_cells t:ICG*]
set logic         [expr {$cells - $buffers - $ties}]
set lvt           [count_cells t:*_ASAP7_75t_L]
set rvt           [count_cells t:*_ASAP7_75t_R]
set slvt          [count_cells t:*_ASAP7_75t_SL]

set macro_area 0.0
foreach line [split $statistics \n] {
    if {[regexp {^\s*([0-9]+)\s+([0-9.eE+]+)\s+(fakeram\S+)} $line -> count area name]} {
        set macro_area [expr {$macro_area + $area}]
    }
}

set output [open [file join $reports synth_summary.rpt] w]
puts $output [format "%-28s %10d" "cells"                   $cells]
puts $output [format "%-28s %10d" "logic cells"             $logic]
puts $output [format "%-28s %10d" "buffers"                 $buffers]
puts $output [format "%-28s %10d" "ties"                    $ties]
puts $output [format "%-28s %10d" "flops"                   $flops]
puts $output [format "%-28s %10d" "clock gates"             $clock_gates]
puts $output [format "%-28s %10d" "macros"                  $macros]
puts $output [format "%-28s %10.1f" "area um2"              $total_area]
puts $output [format "%-28s %10.1f" "standard cell area um2" [expr {$total_area - $macro_area}]]
puts $output [format "%-28s %10.1f" "macro area um2"        $macro_area]
puts $output [format "%-28s %10.1f" "LVT percent"           [expr {100.0 * $lvt / $standard}]]
puts $output [format "%-28s %10.1f" "RVT percent"           [expr {100.0 * $rvt / $standard}]]
puts $output [format "%-28s %10.1f" "SLVT percent"          [expr {100.0 * $slvt / $standard}]]
close $output

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
