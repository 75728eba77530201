==========================================================
Run 11: tree round the keep-out, slew and hold after route
==========================================================

Cause
=====

Run 09 missed two classes, and both came from stages that built on an
estimate without margin or built a tree that the floorplan bent.

Port skew. The tree builder places the register tree's H-tree branch points
where the tree wants them, and in its obstruction-aware mode moves any that
fall in a blockage to the blockage's edge. The monitor's keep-out sits just
east of the clock root, so the branch points of the right half landed on its
lower edge. At the tree stage of run 09 the level-4 buffer
``clkbuf_4_15_0_clk_core_regs`` stood at (110.0, 35.9) µm and drove level-6
buffers at 154 to 175 µm east and 81 to 95 µm north, through 118 µm of
unbuffered wire. The upper right of the die, where the TX mask's entry
registers sit, was clocked about 90 ps after the mean at the tree stage and
53.4 ps after it at sign-off.

Slew. Placement repair judged every net on placement estimates with no
margin, and no stage repaired after global route. One repair buffer
(``place1549``, BUFx10 with 75 loads over 37 µm) gave 290 ps at SS on the
global-route estimate and 326 ps routed, against 320 ps.

Hold. Hold was repaired to 15 ps after the tree, and the margin shrank on
the way to sign-off, from 9.4 ps at global route to 2.9 ps in run 09. The
worst paths are scan data inputs in gated branches of the tree.

Fix
===

Commit 4552f44 makes three changes, each at the stage that caused its class.

1. The tree is built with ``-no_obstruction_aware``. Its branch points are
   placed where the tree wants them and legalised, which moves those in the
   keep-out to the nearest row outside it. On run 09's netlist at the tree
   stage, the flop skew of ``clk_core`` fell from 96.2 to 51.0 ps and the
   port-register skew from 90.3 to 46.5 ps, both on placement estimates.
   The tree stage and the global-route stage now report the port-register
   skew.
2. Placement repair keeps a margin of 20% of the slew and capacitance
   limits. The global-route stage repairs slew and capacitance again on the
   routed estimate.
3. The global-route stage repairs hold again to 15 ps, then legalises the
   new cells and routes their nets incrementally. Hold at FF at global route
   went from 2.6 ps before that repair to 8.7 ps after it.

A first try at the port skew, which gave the port registers of late leaves a
clock buffer one or two levels higher in the tree, was timed on run 09's
tree and made most of them later, since every branch of the upper right was
late. It was dropped for the change at the tree's source.

The run was made by one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of b25d498, on 8 threads. That commit adds only the ECO stage's
change of run 12 to 4552f44, and ``make signoff`` does not run the ECO
stage. A run of ``.ci/run`` on 8 threads went beside it for its first 12
minutes, and the ECO stage of run 13 on 4 threads for its last 17.

Report
======

From ``reports/cts.rpt`` and ``reports/global_route.rpt``::

    hold_buffers               3630
    flop_skew_clk_core_slow_ps 52.4
    port_skew_tree_slow_ps     46.5
    tree_hold_wns_fast_ps      -37.7
    route_repair_buffers       5
    route_hold_buffers         224
    port_skew_clk_core_slow_ps 48.2
    setup_wns_slow_ps          17.7
    hold_wns_fast_ps           8.7

The router took 49 min, with 15,650, 1,586, 913, 9 and 0 violations
after its first five passes. From the sign-off run::

    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk_core: 0.022726 ns (at most 0.04705),
            u_tx_mask.input_entry_1[11]$_DFFE_PP_/CLK at 0.3056, mean 0.2829;
            0 of 218 port registers over
    PASS  drc          3 of 3 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kinneret_lbt: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record
    Elapsed (wall clock) time (h:mm:ss or m:ss): 1:54:11

The project's own checks passed::

    SCAN SHIFT PASS
    RESET XCHECK PASS
    CHECK LAYOUT PASS
    accumulator_loop_slack_ps 326.3

Results
=======

.. image:: routed_run11.png
   :width: 480

The routed layout of run 11, shaded by cell density.

The table compares run 09 with this run. Both come from their sign-off runs,
except the tree stage's figures.

==================================  ================  ================
Figure                              Run 09            Run 11
==================================  ================  ================
Verdict                             FAIL              PASS
Flop skew after the tree, SS        98.9 ps           52.4 ps
Hold buffers after the tree         4,549             3,630
Port skew, ``clk_core``, SS         53.4 ps           22.7 ps
Clock skew                          77.1 ps           39.9 ps
Worst max slew                      346.2 ps at FF    265.2 ps at FF
Pins over the slew limit, SS        29                0
Setup WNS, function mode, SS        +46.2 ps          +38.6 ps
Setup WNS, function mode, TT        +207.3 ps         +225.4 ps
Setup WNS, function mode, FF        +274.1 ps         +274.8 ps
Setup WNS, shift mode, SS           +498.6 ps         +488.9 ps
Hold WNS, FF, both modes            +2.9 ps           +3.9 ps
Hold WNS, SS, both modes            +13.2 ps          +26.7 ps
Hold WNS, TT, both modes            +7.2 ps           +14.6 ps
``txout_tready`` setup, SS          +46.2 ps          +130.0 ps
Static IR drop, worst rail          1.26% (8.8 mV)    0.91% (6.4 mV)
Power at TT, workload               81.2 mW           81.1 mW
Placed cells                        63,173            62,514
Wire length                         276,847 µm        281,369 µm
Router violations                   0                 0
DRC markers beyond stock            0                 0
Accumulator loop at SS              +327.4 ps         +326.3 ps
``make signoff``                    2 h 32 min        1 h 54 min
==================================  ================  ================

``make signoff`` now also builds every hand-off view, the Liberty at TT and
the SDC of each mode and corner among them, and the sign-off run took 41
minutes against about 25, with the other job beside it.

The worst setup path at SS is now inside the FFT, from the twiddle ROM
register ``u_fft64.u_twiddle_1.rom_data_imag[2]`` to the product register
``imag_by_imag_high[18]`` (+38.6 ps), where run 09's was the TX input at
``txout_tready``.

The worst hold path at FF is the scan data input of
``u_status_output.energy[142]``, behind the status clock gate, from
``u_subband_energy.energy_accumulator[129]``. Its 3.9 ps is a pass with little
margin, so a change that moves the tree or the routing can flip it, and the
ECO stage that would mend it after routing does not converge (runs 10, 12 and 13).

Unchecked
=========

The deck read 52 of the die's 260 windows. Power and IR drop rest on the
SRAMs' stated estimates, and paths through the SRAMs on their typical-only
views. The record check wrote the run's 18 figures and compared nothing,
so a later run is the first that is held to them. The lock check was not
applicable in the clean checkout, which has no locked copy beside it, and
passes in the project's own tree.
