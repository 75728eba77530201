=====================================================
Run 19: SRAM clock buffers and the ECO's full routing
=====================================================

Hold buffers
============

Run 18's 1062.5 MHz grade had 1,977 hold buffers in its final netlist, above
the bound of 1,930, and its tree stage added 1,782 of them against 1,196 in
run 16. Both tree stages were built again on eight threads, run 16's from
28c3568 and run 18's from e7f0a05, and each gave its run's count. Their
class tables show where the difference lies::

    run 16                               failing  repaired  worst_ps    total_ps  buffers skew_mean  skew_max
    scan data input                           58       167     -20.1      -410.2      213      28.1      52.0
    register to register, one unit             0        51       0.5         0.0       49      29.7      38.0
    register to register, two units            0        25       4.2         0.0       22      25.7      34.4
    SRAM address                              21        28     -17.2      -157.4       63      30.7      37.0
    SRAM write data                          166       203     -39.6     -3413.5      552      20.7      37.0
    SRAM enables                               4         4     -16.3       -27.2        7      32.5      34.7
    ports                                    130       146     -27.4     -1457.5      279         -         -
    all                                      379       624               -5465.8     1196

    run 18                               failing  repaired  worst_ps    total_ps  buffers skew_mean  skew_max
    scan data input                           62       173     -40.3     -1145.0      281      31.7      69.6
    register to register, one unit            50       103     -18.6      -373.8       81      46.8      55.4
    register to register, two units           11        35      -8.7       -58.1       42      39.7      62.8
    SRAM address                              33        38     -21.1      -372.3      102      32.5      48.0
    SRAM write data                          255       256     -45.3     -6981.8      966      32.8      43.1
    SRAM enables                               8        10     -25.2       -49.4       16      34.8      46.8
    ports                                    140       148     -32.8     -1629.2      291         -         -
    all                                      559       763              -10609.7     1782

SRAM write data took 414 of the 586 more buffers. In run 16 three of the
state banks found a leaf of the clock gates' tree within 15 µm of their
clock pins, and those leaves came 30 to 66 ps before the banks' write flops
at FF. In run 18's placement no such leaf lies near any SRAM, so all eight
hung on register leaves, 10 to 21 ps after their write flops::

    run 16  u_pfb_fir.u_state_e1.u_macro on clknet_leaf_1_clk_core, 3.3 um, early arrival 107.6 ps, its 59 flops 173.5 ps
    run 18  u_pfb_fir.u_state_e1.u_macro on clknet_leaf_79_clk_core_regs, 7.9 um, early arrival 182.3 ps, its 59 flops 172.5 ps

The early clock of those banks came from where the gates' tree happened to
lie, not from the flow. On a register leaf an SRAM is clocked after the
loaded leaf buffer and up to 15 µm of leaf wire. Measured at FF on run 18's
tree, the state bank ``u_state_e0`` has 156.5 ps at its leaf buffer's input,
174.8 ps at its output and 184.1 ps at the SRAM pin.

The rest of the growth, in scan and register to register, comes with the
registers behind the 18 clock gates. At SS they came 35.9 ps before the
ungated registers' mean in run 18 (300.4 against 336.3 ps) and 6.4 ps before
it in run 16 (338.7 against 345.1 ps), and the flop skew at the tree stage
rose from 41.8 to 78.6 ps. The tree builder balances the gates' own tree
against the register tree by its own delay model.

Attempts
========

Each attempt rebuilt the tree stage on run 18's placement from e7f0a05, on
four threads.

1. Gate latency by the timer. Tree buffers went in front of each clock
   gate's clock pin, one a round, until its registers came within half a
   buffer (24.2 ps at SS) of the ungated mean. 24 buffers did it, the flop
   skew fell from 78.6 to 54.1 ps, and the failing endpoints from 559 to
   505, but the tree stage added 1,892 hold buffers. The gates then came
   between 10.0 ps after and 6.8 ps before the mean, and the class between
   two units rose from 42 to 215 buffers. 237 of its endpoints under the
   margin were flops of ``u_subband_energy.map_active``, behind one gate,
   against 13 before. Paths into those flops had been covered by their
   gate's early clock, so this was not kept.
2. SRAM clock buffers. Each SRAM has a ``BUFx12`` of its own beside its
   clock pin, fed from the net that drives the leaf it would have taken
   (commit b0c5b5d). The banks then come 5 ps earlier, 177.8 to 191.8 ps
   against 182.3 to 196.0 ps at FF, and the tree stage adds 1,599 hold
   buffers with the same setup, +49.3 ps after repair.

Attempt 2 alone meets the bound, so no third was made. Its class table at
the tree stage::

    run 19                               failing  repaired  worst_ps    total_ps  buffers skew_mean  skew_max
    scan data input                           63       169     -40.3     -1136.4      278      31.9      69.6
    register to register, one unit            53       102     -19.8      -403.8       82      47.3      56.6
    register to register, two units           11        35      -8.7       -59.7       43      39.8      62.8
    SRAM address                              31        33     -15.3      -235.9       81      25.5      43.4
    SRAM write data                          255       256     -40.8     -5725.3      814      27.8      38.5
    SRAM enables                               2         8     -19.4       -20.9        9      30.0      42.2
    ports                                    146       148     -32.8     -1708.9      289         -         -
    all                                      561       751               -9290.8     1599

ECO stop
========

Run 18's 1200 MHz ECO stopped in its incremental first pass with DRT-1231 on
``u_pfb_fir.stage2_coefficients[65]$_DFFE_PP_/SE``, a pin of a net that no
edit had touched. The grade was built again here from e7f0a05, with the
same stages and eight threads, and its routed database came out different
from run 18's. The ECO read setup +10.5 ps and hold +2.8 ps where run 18
read +10.9 and +3.7 ps, and it added 30 cells, not 25. That ECO routed in
six steps to 0 violations, with setup +10.8 ps and hold +8.6 ps, and its
pin access found an access point on every pin (``#stdCellPinNoAp = 0``), as
the detailed route stage had. So the stop could not be replayed, and which
access point the router missed in run 18 is not known.

Routing the ECO with the access points that the routed database stores
(``detailed_route -no_pin_access``) was tried on that database. The router
failed an assertion in its pin access table at the new cells, which have
no stored access point, so the ECO must compute pin access again.

Commit 02ffd14 has the ECO stage write its database as routing starts, so
that a stop can be replayed, and adds a full routing mode, which keeps no
wire and routes every net along its guide on the router's own schedule. It
also had make run the stage again in that mode after a DRT-1231 stop. The
next section replaced that rule.

Incremental ECO markers
=======================

A first ``make signoff SIGNOFF_FLAGS_kinneret_lbt=--record
SIGNOFF_FLAGS_kinneret_lbt_1200=--record`` of both grades from a clean
checkout of 02ffd14 built both grades through detailed routing with 0
violations. Its incremental ECO stages did not stop, but the 1062.5 MHz
grade's ended with one marker after 16 passes, between ``net3129`` and the
VSS rail::

    eco: routing step 6, 1 violations
    ...
    eco: routing step 16, 1 violations
    eco: 1 router violations, setup WNS 45.3 ps (slow), hold WNS 10.1 ps (fast)
    violation type: Metal Spacing
        srcs: net:net3129 net:VSS
        bbox = (131.0250, 87.4630) - (131.0400, 87.4640) on Layer M3

Whether ``net3129`` had kept its wire was not read before the build was
overwritten. The marker passes route only along guides and a kept net has
none, so a marker at a kept wire stays, and run 16's 1200 MHz grade ended
the same way with two M3 spacing markers. The 1200 MHz grade's ECO had 7
markers after its fifth pass when the run was stopped.

Commit 7cbcc68 makes full routing the ECO's default. The stage routes every
net along its guide on the router's own schedule, as the detailed route
stage does, and the incremental mode stays selectable with
``ECO_ROUTING=incremental``.

Run
===

Run 19's stages up to detailed routing come from the ``make signoff`` of
02ffd14 above, which was stopped during the 1200 MHz grade's ECO. Its ECO
stages, final views, project checks and sign-off come from ``make signoff
SIGNOFF_FLAGS_kinneret_lbt=--record SIGNOFF_FLAGS_kinneret_lbt_1200=--record``
at 7cbcc68 on that build, in 3,891 s. The commits between change no input of
the stages that were kept, and their content stamps matched. The 1200 MHz
grade's sign-off first failed on its pending rows of run 18, which had
nothing under them::

    FAIL  antenna      0 of 1 items passed, 17 s
            fail pending/*: nothing fails under the pending row kinneret_lbt_1200:antenna: remove the row

It was stopped, and ``signoff run signoff/kinneret_lbt_1200.toml --record``
ran again at 8c44e49 with the rows removed. Both full ECO routes reached 0
violations::

    eco: 0 router violations, setup WNS 44.3 ps (slow), hold WNS 9.1 ps (fast)
    eco: 0 router violations, setup WNS 10.9 ps (slow), hold WNS 9.0 ps (fast)
    compare_abstracts: PASS build/kinneret_lbt_1200/abstract/kinneret_lbt.lef: 2682 lines against 2682, 0 differ
    SIGNOFF PASS kinneret_lbt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kinneret_lbt_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The scan shift, reset, layout and accumulator checks passed in both grades.
The figures of both runs follow, at SS for setup and at FF for hold.

=================================  ============  ============  ============  ============
Figure                             Run 18, 941   Run 19, 941   Run 18, 833   Run 19, 833
=================================  ============  ============  ============  ============
Hold buffers, tree stage           1,782         1,599         not listed    1,466
Hold buffers, global route         176           171           not listed    126
Hold buffers, ECO stage            19            20            25, stopped   23
Hold buffers in the netlist        1,977         1,790         not built     1,615
ECO routing                        incremental   full          incremental   full
Setup, function mode               +43.9 ps      +44.3 ps      not built     +10.9 ps
Hold, both modes                   +9.6 ps       +9.1 ps       not built     +9.0 ps
Accumulator loop                   +347.6 ps     +348.2 ps     not built     +223.6 ps
Power at TT                        84.84 mW      84.87 mW      not built     95.93 mW
Clock power at TT                  7.38 mW       7.44 mW       not built     8.42 mW
Static IR drop                     0.91%         0.91%         not built     1.02%
Placed cells                       60,814        60,635        not built     61,073
=================================  ============  ============  ============  ============

Open
====

* The cause of run 18's DRT-1231 inside the router was not found, since its
  routed database could not be rebuilt here. The incremental mode that met
  it stays selectable and was not run in run 19's final stages.
* The full ECO routing moves every wire after the ECO's hold repair, which
  times the routed extraction. The final extraction kept 9.1 and 9.0 ps of
  hold against the 10 ps that the ECO repaired to.
* The SRAMs are still clocked 6 to 17 ps after their write flops at FF in
  the 1062.5 MHz grade, and the write data keep 814 buffers at the tree
  stage. On run 18's tree the net one level higher arrived about 18 ps
  earlier at FF. Feeding the SRAM buffers from it would cost their inputs
  that much setup, and was not tried.
* The registers behind the clock gates stay about 36 ps early at SS.
* Release 1.3 was not made. ``signoff run --release`` on this build at
  7492f2b ended ``SIGNOFF PASS`` with 29 checks passed in each grade, in
  761 s and 922 s.
