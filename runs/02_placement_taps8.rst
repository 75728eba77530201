===============================
Run 02: placement at TAPS 8
===============================

Cause
=====

The first placement of the full design checks the floorplan and the
placed timing before ``TAPS`` is changed. It ran the flow through
``detail_place`` with ideal clocks, 28 ps of setup uncertainty and 5%
derates, at the SS corner only.

The first such run closed with WNS +56.7 ps. Its worst path was the
accumulator's add, from ``u_bin_power.power[8]`` through 22 cells to
``u_subband_energy.energy_accumulator[18]``. The accumulator's input cone had
been mapped together with the rest of the design, so ABC had traded its depth
for area. Mapping that cone on its own (run 01's script) moved the loop to
+198 ps, and the worst path to the second twiddle multiplier.

Report
======

From ``reports/detail_place.rpt`` of the second run::

    die_um                     194.076 x 129.330
    cells                      64646
    utilization_pct            56.08
    slvt_pct                   4.0
    setup_wns_slow_ps          67.4
    setup_tns_slow_ps          0.0
    grt_overflow               0

    Startpoint: u_fft64.u_twiddle_2.rom_data_imag[2]$_DFF_P_
    Endpoint:   u_fft64.u_twiddle_2.imag_by_real_high[23]$_DFF_P_
                             817.7   data arrival time
                             885.1   data required time
                              67.4   slack (MET)

The layout picture of this run is ``placement_taps8.png``.

Results
=======

===========================  ===============  ===============
Figure                       First run        Second run
===========================  ===============  ===============
Placed cells                 64,350           64,646
Utilization after placement  55.9%            56.1%
WNS at SS (ps)               +56.7            +67.4
TNS at SS (ps)               0                0
Worst path                   accumulator add  twiddle 2 product
Overflow estimate            0                0
===========================  ===============  ===============

Not checked
===========

Hold, the fast corner and the shift mode were not timed, because the clock
tree is not built. The slack rests on ideal clocks and on the SRAMs'
typical-only views.
