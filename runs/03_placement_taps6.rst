===============================
Run 03: placement at TAPS 6
===============================

Cause
=====

Run 01 set ``TAPS = 6``. This run takes the design at that value through
``detail_place`` with the final synthesis script, the LVT clock gates, ideal
clocks, 28 ps of setup uncertainty and 5% derates, at the SS corner. It is
the placement that the trial netlist is judged on.

Report
======

From ``reports/synth_summary.rpt`` and ``reports/detail_place.rpt``::

    cells                             59396
    flops                              7586
    standard cell area um2           7723.0

    die_um                     190.404 x 126.900
    cells                      60799
    utilization_pct            55.91
    slvt_pct                   5.5
    setup_wns_slow_ps          56.4
    setup_tns_slow_ps          0.0
    grt_overflow               0

    Startpoint: u_fft64.u_twiddle_2.rom_data_imag[2]$_DFF_P_
    Endpoint:   u_fft64.u_twiddle_2.imag_by_real_high[24]$_DFF_P_
                             827.6   data arrival time
                             884.0   data required time
                              56.4   slack (MET)

The accumulator loop, from ``energy_accumulator`` back to itself, has
+372.9 ps with placement parasitics, and the worst path into the
accumulators, from ``bin_power``, has +182.2 ps.

From ``scripts/check_floorplan.tcl`` on the placed database, 51 items pass
and none fails, among them::

    check_floorplan: pass scan_balance     core chains differ by 1    target <= 1
    check_floorplan: pass max_routing_layer  M7                       target M7
    check_floorplan: 0 failures

The check was seen to fail on bad inputs made for the purpose and not kept:
a database with page B mirrored (``FAIL page_b pins``) and a copy of the
settings with the top routing layer at M8 (``FAIL max_routing_layer``). On
the global placement database it fails ``keepout_cells``, because 73 cells
that are not yet legalized straddle the keep-out, so CI checks the detailed
placement.

``signoff run --early`` on the same database passes lock, placement (taps),
constrained, exceptions and sdc, with 31,356 timed endpoints and 16
exceptions.

The layout picture of this run is ``placement_taps6.png``.

Results
=======

==============================  ===================  ===================
Figure                          TAPS 8 (run 02)      TAPS 6
==============================  ===================  ===================
Synthesized cells               62,897               59,396
Placed cells                    64,646               60,799
Die (µm)                        194.076 × 129.330    190.404 × 126.900
Starting utilization            53.9%                53.8%
Utilization after placement     56.1%                55.9%
SLVT share                      4.0%                 5.5%
WNS at SS (ps)                  +67.4                +56.4
TNS at SS (ps)                  0                    0
Overflow estimate               0                    0
==============================  ===================  ===================

The worst path is the second twiddle multiplier's partial product in both
runs. Its start register, a ROM output flop, drives six loads with a
204 ps slew from an ``SDFHx1``. Sizing that flop is the first fix once the
tree is built.

Not checked
===========

Hold, the FF corner, the shift mode, routing and IR drop were not run. The
slack rests on ideal clocks and on the SRAMs' typical-only views. The
first run of ``signoff run --early`` failed its ``sdc`` check on the scan
ports in function mode, which had delays of zero and no budget. They now
take the sensing interface's 375 ps, and the configuration states it.
