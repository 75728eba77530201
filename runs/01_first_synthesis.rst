=====================================
Run 01: first full synthesis, TAPS 8
=====================================

Cause
=====

The plan estimates 52,000 cells at ``TAPS = 8`` and sets ``TAPS`` from the
first full synthesis. The first pass of ``flow/synth.tcl`` on the complete
RTL (Kogge-Stone adders, Booth multipliers, ABC with the 941 ps target) gave
68,152 cells. The synthesis script was then reworked before any placement,
and the count below is that of the reworked script.

The reworked script maps every cone for its shortest delay without a
target, maps the accumulator's input cone on its own, prices SLVT cells at
1.5 times their area so that ABC takes them only where speed needs them,
and drops Booth encoding, which was 38 ps slower and saved 0.4% of area.

Report
======

From ``reports/synth_summary.rpt``::

    cells                             62897
    logic cells                       59029
    buffers                            3736
    flops                              8022
    clock gates                          18
    macros                                8
    standard cell area um2           8203.6
    SLVT percent                        4.7

A hierarchical synthesis of the same RTL put ``fft64`` at 37,600 cells
(about 9,000 in each twiddle multiplier) and ``pfb_fir`` at 21,400, against
the plan's 19,000 and 16,000.

Decision
========

Each tap costs about 1,750 cells, so ``TAPS = 6`` is the value nearest to
50,000 placed cells, and the design stays above the estimate at every
``TAPS``. Run 03 confirms the count at ``TAPS = 6``.

=========================  ==========  ==========
Figure                     First pass  Reworked
=========================  ==========  ==========
Cells                      68,152      62,897
Standard cell area (µm²)   8,572       8,204
SLVT share                 2.7%        4.7%
=========================  ==========  ==========

Not checked
===========

The first pass was not placed, so its timing is not known.
