======================================================
Run 09: RTL with the SWAP stage, from a clean checkout
======================================================

Cause
=====

The bench's new ``swap_boundary`` run failed on the RTL of ef9de3e. A
``SWAP`` and a page write performed in one core cycle met the symbol
boundary a cycle apart, so the ``SWAP`` took a boundary that the write had
missed (``tb/README.rst`` gives the trace). Commit b824a0c gives the
``SWAP`` pulse a second register stage in ``reg_bank``, and the RTL is frozen
there. This run takes that RTL with the flow of run 08 through one ``make
signoff`` from a clean checkout of b824a0c, on 8 threads.

Report
======

From ``reports/cts.rpt`` and ``reports/global_route.rpt``::

    hold_buffers               4549
    flop_skew_clk_core_slow_ps 98.9
    tree_hold_wns_fast_ps      -66.0
    grt_overflow               0
    setup_wns_slow_ps          21.4
    hold_wns_fast_ps           9.4

The router took 1 h 13 min, with 14,577, 1,369, 643, 8 and 0 violations
after its first five passes. From the sign-off run::

    FAIL  electrical   7 of 14 items passed
            fail slew/func/SS: 29 pins over; worst _089972_/A2 0.3259 ns (at most 0.32)
            fail slew/func/FF: 51 pins over; worst _089972_/A2 0.3462 ns (at most 0.32)
            fail pending/port_buffers: nothing fails under the pending row
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk_core: 0.053425 ns (at most 0.04705),
            u_tx_mask.input_entry_0[10]$_DFFE_PP_/CLK at 0.338, mean 0.2845;
            8 of 218 port registers over
    FAIL  drc          3 of 4 items passed
            fail pending/rule/M7.W.2: nothing fails under the pending row
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL kinneret_lbt (not signed off): 24 passed; failed: drc,
    clocks, electrical; open: record
    make signoff exit 2, 9105 s

Results
=======

The table compares run 08, on the RTL of ef9de3e, with this run. Both come
from their sign-off runs.

==============================  ================  ================
Figure                          Run 08            Run 09
==============================  ================  ================
Setup WNS, function mode, SS    +45.9 ps          +46.2 ps
Setup WNS, function mode, TT    +213.8 ps         +207.3 ps
Setup WNS, function mode, FF    +271.6 ps         +274.1 ps
Hold WNS, function mode, FF     +7.2 ps           +2.9 ps
Hold WNS, function mode, SS     +26.0 ps          +13.2 ps
Setup WNS, shift mode, SS       +557.4 ps         +498.6 ps
``txout_tready`` setup, SS      +107.3 ps         +46.2 ps
Flop skew after the tree, SS    57.7 ps           98.9 ps
Port skew, ``clk_core``         19.4 ps           53.4 ps
Pins over the slew limit, SS    0                 29
DRC markers beyond stock        0                 0
Static IR drop, worst rail      1.37% (9.6 mV)    1.26% (8.8 mV)
Power at TT, workload           81.3 mW           81.2 mW
Placed cells                    62,997            63,173
Wire length                     278,726 µm        276,847 µm
``make signoff``                2 h 29 min        2 h 32 min
==============================  ================  ================

Every function, logic, crossing, routing, LVS, IR and timing check passed.
The bench passed all 16 items, the gate-level runs all 24, mutants 28 of 30
(20 of 20 in control logic), and coverage 100% of lines and 99.8% of
branches. The project's own checks passed: the scan shift simulation through
all 12 chains (7,573 flip-flops), the four-state reset check, the layout
check (SLVT 4.98%, utilization 58.44%, keep-out clean), and the accumulator
loop at SS with +327.4 ps.

Misses
======

Two classes are new in this run. Both come from placement and the clock
tree, which the changed netlist sent a different way, and neither was seen
in run 08.

Slew. All 29 pins over the limit at SS are loads of one net, driven by a
placement repair buffer (``place1549``, BUFx10) with 75 loads over 37 µm
south of the keep-out. The worst reaches 325.9 ps at SS and 346.2 ps at FF,
against 320 ps. Placement repair judged it against estimated wires with no
margin, and no stage repairs after global route.

Port skew. The tree's flop skew at SS grew from 57.7 to 98.9 ps. The
``tx_mask`` entry registers take the TX input and count as port registers.
They hang on leaves of the ungated register tree, and eight of them are
clocked up to 338 ps against the mean of 284.5 ps over the 218 port
registers. The limit is 5% of the period. The worst hold paths at FF
(+2.9 ps) are scan links from ``buffer_entry_1`` into ``result_beat``,
whose clock comes through the datapath clock gate.

Both stand in ``signoff/pending`` with their figures. The fixes belong to
their stages: a slew margin in placement repair and a repair after global
route for the first, and a tighter tree at the port registers, whose late
leaves feed the TX entry registers, for the second. The two rows of run 06 that no
longer cover a miss were taken out.

Unchecked
=========

The deck read 52 of the die's 260 windows. Power and IR drop rest on the
SRAMs' stated estimates, and paths through the SRAMs on their typical-only
views. The record check has no row to compare with.
