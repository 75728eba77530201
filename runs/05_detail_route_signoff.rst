=================================================
Run 05: detailed route and the first sign-off run
=================================================

Cause
=====

Run 04 left the design globally routed with no overflow, +21.6 ps of setup
at SS and +2.5 ps of hold at FF. This run routes it in detail, writes the
final views and runs the whole sign-off in both modes at SS, TT and FF. It
used the RTL of ef9de3e, run 04's database and the ``detail_route`` and
``final`` stages of 521fadf.

The ``detail_route`` stage places fill and decap ahead of the router, checks
antennas on the global routes, and routes signals on M2 to M7. The kit's
technology LEF has no antenna rules, so the check found nothing and no repair
ran. The router took 1 h 59 min on 8 threads and peaked at 22 GB. It came
down from 14,368 violations after the first pass to 5 after the fourth, and
then held 3 for all of the remaining 60 iterations.

Findings
========

The three violations are M4 spacing between the lowest read pin
(``rd_out[0]``) of each even state bank and the obstruction of the odd bank
directly below it. The pin lies 48 nm above the macro's edge, the banks
abutted, and M4's wide-metal rule asks 72 nm between a wide shape and a
minimum-width one. No routing can mend it. The floorplan now leaves one row
between the banks (0.288 µm once the macro placer rounds it to the M4
grid), and ``scripts/check_floorplan.tcl`` holds the gap to 72 nm. On this
run's placed database that check fails for all three columns.

The DRC deck finds 150 markers of M7.W.2 (an M7 shape at most 640 nm across)
in the 52 windows that it reads. Each is the M7 landing pad of a via stack
from an M6 strap to an M9 strap, 1.6 µm wide like the M9 strap above it. The
ECO stage narrows those via arrays to four columns on V6 and six on V7, which
leaves the pad 0.630 µm across.

Fifteen ports meet logic with no buffer between: ``rst_reg_n``, which goes
straight to the register reset synchronizer, ``scan_in[11]`` and the twelve
``scan_out``, which the chains reached after placement had buffered the
ports, and ``txout_tready``, which drives an OR gate directly. The
same ``scan_in[11]`` path is the worst hold path at FF in both modes, at
-2.8 ps. The ECO stage gives each such port a ``BUFx4`` beside its pin and
repairs hold to 5 ps against the routed extraction.

Report
======

From ``reports/detail_route.rpt``::

    cells                      64968
    fill_cells                 80938
    antenna_nets_global_route  0
    antenna_nets_routed        0
    router_violations          3

From ``reports/final.rpt`` (the flow's own extraction)::

    setup_wns_slow_ps          36.1
    setup_tns_slow_ps          0.0
    hold_wns_fast_ps           -4.4
    hold_tns_fast_ps           -5.9

From the sign-off run::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 15 ports meet logic with no buffer or pad between
    FAIL  slack        46 of 48 items passed
            fail hold/func/FF: -0.002779 ns, scan_in[11] to u_reg_port.reg_rdata[22]$_DFFE_PP_/SI
            fail hold/shift/FF: -0.002779 ns, scan_in[11] to u_reg_port.reg_rdata[22]$_DFFE_PP_/SI
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M4: 3
    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M7.W.2: 150 of 'Max. horizontal width of M7 : 640nm'
    PASS  lvs          7 of 7 items passed
    SIGNOFF FAIL kinneret_lbt (not signed off): 24 passed; failed: routing, drc,
    slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Results
=======

The table compares the end of run 04 with this run. Run 04's figures are
the flow's global-route estimates, and this run's come from the sign-off
run.

==============================  =============  ================
Figure                          Run 04         Run 05
==============================  =============  ================
Setup WNS, function mode, SS    +21.6 ps       +36.1 ps
Hold WNS, function mode, FF     +2.5 ps        -2.8 ps
Setup WNS, shift mode, SS       not timed      +460.1 ps
Router violations               not run        3
DRC markers beyond stock        not run        150 (M7.W.2)
LVS                             not run        clean
Static IR drop                  not run        1.05% (7.3 mV)
Power at TT, workload           not run        81.2 mW
Wire length                     374,118 µm     277,262 µm
==============================  =============  ================

Every other check passed: bench, gate simulation on both netlists, coverage
(100% of lines, 99.8% of branches), mutants (28 of 30, and 20 of 20 in
control logic), equivalence, RTL, structure, crossings, placement, macros,
grid, power, IR drop, LVS, SDC, clocks and constraints. The record check
failed because ``runs/signoff.csv`` had no row yet. The project's own checks
passed on the final views: the scan shift simulation through all 12 chains,
the four-state reset check, the layout check (SLVT 5.4%, no cell or M1 to M4
wire in the keep-out) and the accumulator loop at SS (+348.7 ps).

Unchecked
=========

The deck read 52 of the die's 260 windows, so the 150 M7 markers are a
sample. Power and IR drop rest on the SRAMs' stated estimates. The timing of
paths through the SRAMs rests on their typical-only views.
