======================================
Run 04: clock trees and global route
======================================

Cause
=====

Run 03 placed the design at ``TAPS = 6`` with ideal clocks. This run builds
the clock trees on that placement, repairs setup at SS and hold at FF with
propagated clocks, and routes the design globally. It is the first run that
times hold, the FF corner and a built tree. It stops before detailed
routing.

The ``cts`` stage takes the eight SRAM clock pins off ``clk_core`` before the
tree is built. Each is then connected to the leaf net of the register tree
whose buffer stands nearest its pin, so that one tree clocks the registers
and the SRAMs. The tree uses LVT ``BUFx12`` buffers, with clock wires
estimated on M5. The constraints are read again once the tree is built, so
the port budgets count from each clock's mean arrival. Setup is repaired
first and hold second, in one session that holds the SS and FF views, and
the design is then placed legally again. The ``global_route`` stage routes
signals on M2 to M7 and clocks on M4 to M7, and times both corners with
global-route parasitics.

Placement left ``scan_en`` unbuffered, since function mode holds it by case
analysis. Its 7,590 scan-enable pins had a slew of 46 ns, and
``reports/detail_place.rpt`` lists 7,592 slew violators. The ``cts`` stage
lifts the case analysis on ``scan_en`` and ``test_mode`` for one design
repair ahead of the tree, which put 370 buffers on ``scan_en``. The tree and
global-route reports list no slew, capacitance or fanout violator.

Report
======

From ``reports/cts.rpt``::

    cells                      64968
    utilization_pct            58.18
    slvt_pct                   5.1
    clock_buffers              854
    enable_repair_buffers      370
    hold_buffers               2936
    hold_buffers_sram          368
    insertion_clk_core_slow_ps 314.6
    insertion_clk_core_fast_ps 182.8
    flop_skew_clk_core_slow_ps 65.0
    insertion_clk_reg_slow_ps  99.2
    insertion_clk_reg_fast_ps  54.8
    flop_skew_clk_reg_slow_ps  9.6
    tree_setup_wns_slow_ps     38.8
    tree_setup_tns_slow_ps     0.0
    tree_hold_wns_fast_ps      -47.0
    tree_hold_tns_fast_ps      -13578.2
    setup_wns_slow_ps          40.0
    setup_tns_slow_ps          0.0
    hold_wns_fast_ps           8.3
    hold_tns_fast_ps           0.0

From ``reports/global_route.rpt``::

    grt_overflow               0
    insertion_clk_core_slow_ps 308.9
    insertion_clk_core_fast_ps 182.6
    flop_skew_clk_core_slow_ps 61.8
    setup_wns_slow_ps          21.6
    setup_tns_slow_ps          0.0
    hold_wns_fast_ps           2.5
    hold_tns_fast_ps           0.0

    M2              442920        191255           43.18%             0 /  0 /  0
    M3              610118        177650           29.12%             0 /  0 /  0
    M4              469531         71587           15.25%             0 /  0 /  0
    M5              536753         13857            2.58%             0 /  0 /  0
    M6              393531         22489            5.71%             0 /  0 /  0
    M7              433436           215            0.05%             0 /  0 /  0
    Total          2886289        477053           16.53%             0 /  0 /  0

The global route has 374,118 µm of wire on 61,997 nets. Insertion is the
mean arrival at the registers' clock pins. The flip-flop skew is the spread
of the late arrival over the flip-flops at SS, with clock gates and SRAMs
left out. With the SRAMs counted, ``clk_core`` arrives between 262.3 and
369.2 ps at SS and between 151.4 and 221.4 ps at FF after the tree. The
latest pin is the clock of state bank O0, about 55 ps after the registers'
mean at SS. The setup skew that ``report_clock_skew`` gives for ``clk_core``,
212.6 ps, lies between a register and a clock gate's clock pin, which the
tree serves ahead of the gate's registers.

The worst setup path is still the second twiddle multiplier, from a ROM
output register to a partial product, at +40.0 ps after the tree and
+21.6 ps with global-route parasitics. The tightest hold paths at FF end on
the write-data pins of state bank E0.

Results
=======

The table follows the design from run 03's placement through this run's two
stages. Setup is at SS and hold at FF, with propagated clocks after the
tree.

==================================  ===================  ===================  ===================
Figure                              Placement (run 03)   Clock tree           Global route
==================================  ===================  ===================  ===================
Cells                               60,799               64,968               64,968
SLVT share                          5.5%                 5.1%                 5.1%
Utilization                         55.9%                58.2%                58.2%
Setup WNS (ps)                      +56.4 (ideal)        +40.0                +21.6
Setup TNS (ps)                      0                    0                    0
Hold WNS (ps)                       not run              +8.3                 +2.5
Hold TNS (ps)                       not run              0                    0
``clk_core`` insertion SS / FF      ideal                314.6 / 182.8        308.9 / 182.6
``clk_core`` flip-flop skew at SS   ideal                65.0                 61.8
``clk_reg`` insertion SS / FF       ideal                99.2 / 54.8          92.2 / 52.1
Hold buffers (at SRAM inputs)       --                   2,936 (368)          --
Overflow                            0 (estimate)         --                   0
==================================  ===================  ===================  ===================

Before repair, the built tree gave +38.8 ps of setup and −47.0 ps of hold.
Hold failed at 1,066 endpoints by 13,578.2 ps in total, and the worst of
them was a scan input.

A first pass repaired hold to 5 ps of margin. Global route then left the
write-data pins of state bank E0 up to 1.9 ps short of hold, so the margin
was raised to 10 ps. The two passes compare as follows.

==================================  ===================  ===================
Figure                              Hold margin 5 ps     Hold margin 10 ps
==================================  ===================  ===================
Hold buffers                        2,073                2,936
Hold buffers at SRAM inputs         277                  368
Cells                               64,105               64,968
Hold WNS after the tree (ps)        +3.5                 +8.3
Hold WNS at global route (ps)       −1.9                 +2.5
Hold TNS at global route (ps)       −7.7                 0
Setup WNS at global route (ps)      +21.5                +21.6
==================================  ===================  ===================

Not checked
===========

Detailed routing, extraction, DRC and IR drop were not run, and the sign-off
command was not run on these databases. The slack rests on placement and
global-route estimates and on the SRAMs' typical-only views. The shift mode
was not timed, so the new ``scan_en`` buffers are unproven at shift speed.
The TT corner was not loaded, so the clock-pin slew limit of sign-off, which
is set at typical, was not checked.

The SRAM clock pins take the nearest leaf by distance alone, and the late
arrival at bank O0 costs hold buffers at its inputs. A leaf nearer the root
was not tried. The ``clk_core`` port net carries 29 fF to the root buffer,
whose input slew is 124 ps at SS.

The FF views of the RVT ``XOR2``, ``XNOR2`` and ``HA`` cells have timing arcs
that their SS views lack (28 warnings). No such cell is in the design, but a
later swap to RVT would be timed on mismatched views.
