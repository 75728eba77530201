==============================================
Run 15: hold repair at its causes, release 1.2
==============================================

Cause
=====

Run 14 put 3,862 hold buffers in the block, 6.2% of its placed cells: 3,630
at the tree stage, 224 after global route and 8 in the ECO stage. The tree
stage repaired every endpoint to 15 ps at FF, on top of the 8 ps of hold
uncertainty and the 5% derates that the constraints already hold.

``flow/hold_classes.tcl`` now sorts the endpoints under the margin before
each repair by class, from the worst hold path of each, and gives each new
buffer the class of the worst such endpoint in its fanout. Skew is the
capture edge (with its uncertainty and reconvergence credit, as the check
takes it) less the launch clock arrival, so two flops on one leaf show about
8 ps. The tree stage of commit e6b755f with the class report added, run on
run 14's placement, gives the same 3,630 buffers as run 14 and::

    class                                failing  repaired  worst_ps    total_ps  buffers skew_mean  skew_max
    scan data input                          343      1990     -26.6     -2219.2     2370      20.7      54.6
    register to register, one unit             0       154       0.3         0.0       61      26.4      38.0
    register to register, two units            0       178       4.4         0.0       51      23.0      36.7
    SRAM address                              24        28     -17.2      -171.3       81      31.0      37.0
    SRAM write data                          183       224     -37.7     -3775.7      643      21.3      40.4
    SRAM enables                               3         6     -18.7       -29.7        9      32.4      39.1
    ports                                    119       146     -27.4     -1493.1      321         -         -
    no endpoint under the margin               0         0         -         0.0       94         -         -
    all                                      672      2726               -7689.1     3630

and its global route stage, run the same way, the same 224 more, 136 of
them on scan inputs. The ``clk_reg`` domain, the synchronizers and the reset
removal checks had no endpoint under the margin.

Scan links took two thirds of the buffers. A chain link is a ``QN`` wired to
the next flop's ``SI`` with no logic between, about 25 ps at FF, against 4.8
ps of hold time and 8 ps of uncertainty. The chains were stitched by place
after global placement, before the tree, so consecutive flops sat on
different leaves and the capture edge came on average 13 ps after the launch
(20.7 ps less the uncertainty). With a 15 ps margin nearly every link on two
leaves needed a buffer, and many on one leaf too.

The SRAM write data come straight from a flop through one inverter, about
48 ps at FF, against the SRAM views' hold time of 50 ps and 8 ps of
uncertainty. Each SRAM hung on the leaf nearest its clock pin, and for six
of the eight that leaf came 7 to 17 ps after the mean of the flops that
write it (at FF on run 14's final extraction), so each bit took about three
buffers.

The ports' buffers come from the budgets. An input's minimum delay is 0 at
the mean clock arrival, so a register clocked after the mean needs the
difference as data delay.

Fixes
=====

Commit b2b3a35 makes three changes at the tree stage and one in the margins.

1. The tree stage reorders each chain once the tree is built. The flops of a
   chain are grouped by the clock net at their pins. The groups follow the
   old chain's snake by their centres, and within each run of at most four
   groups whose centres lie within 12 µm of the run's first, the latest
   clocked group goes first. Within a group the flops follow the nearest
   neighbour. The chains keep their flops, ports and lengths, and the chain
   list is written again for the scan shift check.
2. Each SRAM hangs on the earliest leaf whose buffer lies within 15 µm of its
   clock pin, in place of the nearest.
3. Hold is repaired to 10 ps after the tree and to 12 ps after global route,
   where the clock nets have their routes. The ECO stage still repairs to
   10 ps on its estimate, and the flow states 5 ps as the hold it keeps on
   the final extraction, which the ECO stage reports.

ECO estimate
============

Run 14's ECO stage reached +10.0 ps on its estimate and +5.3 ps on the final
extraction, at a write data input of ``u_pfb_fir.u_state_o1`` that it had
not repaired. Its repair was reproduced on run 14's routed database, with
the same eight buffers and the same +10.029 ps. The endpoint had +11.5 ps at
the start. Its launch flop also drives the scan input that was worst at the
start (+4.6 ps), and the repair put a buffer on that branch, which took load
off the flop's output. The repair times the nets that it changes with the
placement estimate of 0.173 fF/µm, and the extraction gave this lightly
coupled M3 wire of 17.6 µm only 0.086 fF/µm. The flop's load fell from 4.2
to 3.7 fF in the estimate and to 2.4 fF in the extraction, so the path came
4.7 ps earlier than the estimate, and the clock moved 0.1 ps::

    start      2    4.2   31.3   37.7  191.0 ^ u_pfb_fir.g_writeback[5].g_held.odd_lane[16]$_DFFE_PP_/QN   slack 11.5
    estimate   2    3.7   28.1   36.9  190.3 ^ u_pfb_fir.g_writeback[5].g_held.odd_lane[16]$_DFFE_PP_/QN   slack 10.1
    extracted  2    2.4   20.8   33.5  186.9 ^ u_pfb_fir.g_writeback[5].g_held.odd_lane[16]$_DFFE_PP_/QN   slack  5.3

The endpoints that the ECO left alone moved by 0.1 ps on average from the
estimate to the extraction, and 1.5 ps at worst. The flow now states 5 ps
as the hold that it keeps at FF on the final extraction and leaves the ECO's
repair at 10 ps, so that the estimate has 5 ps to err. A second repair after
the ECO's routing was judged from the same numbers and not built, since
each pass routes the block again.

Trials
======

Each trial rebuilt the tree and global route stages on run 14's placement,
with four threads. The table counts the hold buffers of both stages, and
takes setup and skew at SS and hold at FF. The tree stage's setup is on the
placement estimate with the tree, the rest on the global route's. Clock power
is the clock group of ``scripts/report_tree.tcl`` at TT with default
activity, which the tree alone sets. Overflow was 0 in every trial.

=====  ===============================  =======  ===========  ==========  ==========  ==========  ==========  ==========  ==========
Trial  Change                           Margins  Hold         Setup,      Setup,      Hold,       Flop        Port        Clock
                                        (ps)     buffers      tree (ps)   route (ps)  route (ps)  skew (ps)   skew (ps)   power (mW)
=====  ===============================  =======  ===========  ==========  ==========  ==========  ==========  ==========  ==========
14     none                             15, 15   3,854        +55.7       +15.6       +11.8       50.9        48.1        8.684
1      chains by leaf, runs of four;    15, 15   1,848        +36.9       +13.4       +10.9       71.6        53.6        8.714
       SRAMs up to three levels up
2      as trial 1                       10, 10   1,367        +36.9       +13.2       +8.4        71.6        53.6        --
3      as trial 1                       5, 5     916          +36.9       +13.9       +2.0        72.0        53.5        --
4      chains as trial 1, SRAMs on      10, 15   1,860        +36.9       +15.2       +12.8       50.7        48.0        --
       the nearest leaf
5      as trial 4                       15, 15   1,944        +36.9       +15.3       +12.9       51.3        49.1        --
6      as trial 4                       5, 15    1,854        +36.9       +16.1       +12.5       51.3        48.8        --
7      as trial 4, runs within 12 µm    10, 15   1,879        +57.1       +12.8       +12.4       51.7        48.8        8.707
8      as trial 7, runs of one leaf     10, 15   1,905        +55.9       +14.8       +11.3       51.6        48.4        --
9      as trial 7, SRAMs on the         10, 12   1,457        +57.1       +12.7       +9.3        43.6        38.5        8.709
       earliest leaf within 15 µm
=====  ===============================  =======  ===========  ==========  ==========  ==========  ==========  ==========  ==========

Reordering the chains took the scan class at the tree stage from 2,370
buffers to 426 and 413 in trials 1 and 5. Trial 1 also hung each SRAM on a tree
net one to three levels up, chosen so that it would clock 30 ps before its
write flops at FF. The wire of up to 29 µm from an upper buffer and the
SRAM's pin load on that net took back most of the advance (the SRAM write
data kept 634 of its 643 buffers), widened the flop skew from 52 to 67 ps at
the tree, and moved the registers at ports from 48 to 58 ps off the mean by
the stage's own measure. It was not kept.

Trials 1 to 6 ran the leaves of a chain in runs of four by clock alone. A
run then could join leaves across the chain's stripe, links of up to 29 µm
landed on flops of timing paths, and setup at the tree fell from +55.7 to
+36.9 ps, on a path whose launch flop gained a link of that length. Keeping
each run within 12 µm (trial 7) gave back +57.1 ps with the same buffer
count. A run of one leaf (trial 8) gave 26 buffers more.

The margins at the tree only move repairs between the two stages. With 15 ps
at global route, 5, 10 and 15 ps at the tree gave 1,854, 1,860 and 1,944
buffers in all (trials 6, 4 and 5). The global route margin decides the
count. At 12 ps it is 5 ps over the 7.2 ps that run 14 lost from the global
route estimate to the routed extraction (11.8 to 4.6 ps), where the ECO
repairs again.

Trial 9 is commit b2b3a35, and run 15's tree and global route stages match
it buffer for buffer on eight threads.

Classes after
=============

Run 15 is commit 281aa8e, whose tree, global route and ECO stages give the
class tables below. The tree stage, against run 14's table above::

    class                                failing  repaired  worst_ps    total_ps  buffers skew_mean  skew_max
    scan data input                           58       167     -20.1      -410.2      213      28.1      52.0
    register to register, one unit             0        51       0.5         0.0       49      29.7      38.0
    register to register, two units            0        25       4.2         0.0       22      25.7      34.4
    SRAM address                              21        28     -17.2      -157.4       63      30.7      37.0
    SRAM write data                          166       203     -39.6     -3413.5      552      20.7      37.0
    SRAM enables                               4         4     -16.3       -27.2        7      32.5      34.7
    ports                                    130       146     -27.4     -1457.5      279         -         -
    no endpoint under the margin               0         0         -         0.0       11         -         -
    all                                      379       624               -5465.8     1196

The counts of endpoints under the margin are not comparable between the two
tables, since the margin fell from 15 to 10 ps. Those below 0 ps are, and
they fell from 672 to 379.
The global route stage then found 267 endpoints under 12 ps, with no
failing one, and added 261 buffers (124 between units, 55 on scan inputs).
On its own extraction of the routed design the ECO stage found 39 endpoints
under 10 ps, the worst at +2.6 ps on a write data input of
``u_pfb_fir.u_state_e0``, and added 37 buffers::

    eco: routed, setup WNS 46.5 TNS 0.0 ps (slow), hold WNS 2.6 TNS 0.0 ps (fast)
    [INFO RSZ-0046] Found 39 endpoints with hold violations.
        final |       0 |      37 |            0 |    +0.0% |  10.057 |   0.000 | u_tx_mask.u_page_b.u_macro/addr_in[0]

The buffers by class and stage follow.

==================================  ============  ============  ============  ============
Class                               Run 14        Run 15 tree   Run 15 route  Run 15 ECO
==================================  ============  ============  ============  ============
Scan data input                     2,506         213           55            5
Register to register, one unit      75            49            30            7
Register to register, two units     109           22            124           3
SRAM address                        82            63            5             5
SRAM write data                     650           552           24            14
SRAM enables                        9             7             0             0
Ports                               323           279           17            3
No endpoint under the margin        100           11            6             0
All                                 3,854         1,196         261           37
==================================  ============  ============  ============  ============

Run 14's column sums its tree and global route stages, without its 8 ECO
buffers, whose classes its stage did not write.

The scan links fell from 2,506 buffers to 273, since a link on one leaf now
passes with its 25 ps of clock to output against 12.8 ps of hold time and
uncertainty. The SRAM write data fell from 650 to 590. Five of the eight
SRAMs are still clocked after the flops that write them, by 2 to 15 ps at
FF, since no leaf within 15 µm of their clock pins arrives before the mean
of those flops. The ports keep about 300 buffers, which their budgets ask
for.

Sign-off
========

Run 15 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of 281aa8e on 8 threads, with the locked limits beside it. It took 11,009 s,
with CI beside it for 19 min of detailed routing, and ended::

    SIGNOFF PASS kinneret_lbt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       18 figures were written to runs/signoff.csv, not compared

Detailed routing went from 15,047 markers in its first pass to 1,561, 792,
12, 1, 1 and 0. The ECO stage's router went from 971 markers to 87, 18, 9,
8, 8 and 0 in 7 steps, with 37 new cells, 467 kept nets near them routed
again and no open net::

    eco: 0 router violations, setup WNS 46.2 ps (slow), hold WNS 7.8 ps (fast)
    hold_final_margin_ps       5.0, kept

The project's checks pass: the scan shift through all 12 chains in their new
order, the four-state reset check, the layout check and the accumulator
loop. The figures of the two releases follow.

==============================  ================  ================
Figure                          Run 14            Run 15
==============================  ================  ================
Hold buffers                    3,862             1,494
Placed cells                    62,522            60,157
Setup WNS, function, SS         +44.2 ps          +46.2 ps
Setup WNS, function, TT         +225.4 ps         +233.6 ps
Setup WNS, function, FF         +274.9 ps         +283.4 ps
Setup WNS, shift, SS            +494.9 ps         +499.5 ps
Hold WNS, both modes, FF        +5.3 ps           +7.8 ps
Hold WNS, both modes, SS        +27.0 ps          +27.2 ps
Hold WNS, both modes, TT        +15.6 ps          +17.8 ps
Accumulator loop, SS            +327.0 ps         +336.7 ps
Power at TT                     81.1 mW           81.0 mW
Clock tree power at TT          7.410 mW          7.411 mW
IR drop, VDD and VSS            0.91%, 0.88%      0.91%, 0.88%
Signal wire                     281,438 µm        276,615 µm
Worst slew                      282.2 ps, FF      270.4 ps, SS
Port skew, ``clk_core``         23.0 ps           14.1 ps
Clock skew, sign-off            41.3 ps           40.0 ps
DRC beyond stock, stock         0, 18,223         0, 18,012
SLVT share, utilization         5.03%, 58.24%     5.22%, 57.51%
==============================  ================  ================

Clock tree power rose by 1 µW, 0.01%. The tree has the same 846 buffers,
and three SRAM clock pins moved to other leaves, one of them 14.2 µm from
its buffer. It is the one target of this run not met to the last digit.

Tree
====

``scripts/report_tree.tcl`` on each run's final database with its final
SPEF gives the tree's figures. Arrivals are the mean over the flip-flops'
clock pins, late at SS and early at FF, and the spread is the latest less
the earliest. An SRAM's write flops are those that reach its inputs through
at most four cells.

==========================================  ==============  ==============
Figure                                      Run 14          Run 15
==========================================  ==============  ==============
Clock buffers                               846             846
``clk_core`` insertion, SS and FF           283.9, 166.4    284.1, 166.5
``clk_core`` flop spread, SS and FF         43.3, 25.1      43.7, 22.3
``clk_reg`` insertion, SS and FF            89.4, 49.7      89.3, 49.7
``clk_reg`` flop spread, SS and FF          6.0, 3.6        5.8, 3.6
SRAM clock at FF less its write flops       −58.4 to +17.1  −58.6 to +14.1
Clock group at TT, default activity         8.266 mW        8.286 mW
==========================================  ==============  ==============

The SRAM row gives the earliest and the latest of the eight SRAMs. In run 15
``u_pfb_fir.u_state_e2`` moved to an earlier leaf (128.8 ps at FF against
its flops' 150.7 ps, where run 14 had 165.5 against 151.0). The other
seven SRAMs are clocked within 3 ps of run 14's arrivals, since no earlier
leaf lies within 15 µm of them.

Open
====

* The SRAM write data keep 590 buffers, the largest class. Each SRAM still
  hangs on one leaf of the tree. An SRAM clocked from a buffer of its own on
  an upper net, a tree whose leaves near the banks are built earlier, or a
  tree from a buffer list of several sizes were not tried.
* The ports keep about 300 buffers. An input's minimum delay of 0 at the mean
  arrival is the specification's budget, and the registers at ports were not
  clocked early on purpose.
* The tree and global route stages repair hold in function mode alone. Shift
  mode differs only by its case analysis on ``scan_en`` and ``test_mode``,
  and the scan inputs' hold checks are timed in function mode too. Sign-off
  times both modes.
* The ECO stage repairs once, on an estimate for the nets that it changes,
  and the flow's 5 ps at the final extraction rests on its 5 ps allowance.
* ``scripts/report_tree.tcl`` finds an SRAM's write flops through at most four
  cells, so on a database with hold buffers it finds fewer of them.
