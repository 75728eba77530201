=============================================
Run 14: channel to the monitor, release 1.1
=============================================

Cause
=====

Run 11 left the monitor's square without a way out. The abstract covered V4
and every layer above it over the square, and M1 to M8 over the rest of the
block, so the SoC could neither reach the monitor's pins nor bring it a
supply.

Fix
===

Commits e15b2dc, 67ff06e and e6b755f add a channel on M6 from inside the
square to the east edge, and an access area in the square that is open on
V4, M5, V5 and M6. The specification's Floorplan section gives the reasons
for the edge, the layer, the size and the supply. The floorplan draws an M6
and an M5 obstruction by query from the keep-out and from the strap figures,
which moved to ``flow/settings.mk`` so that the grid stage reads the same
numbers. The grid stage fails on a supply shape in either area, the abstract
opens every obstruction of the floorplan on its layer and each cut where the
metals on both sides are open, and the layout check fails on any shape of
the block there.

The first floorplan kept only the wide-metal spacing of 72 nm from the
straps. pdngen then cut back the ``VDD`` M6 strap below the channel from
x 125.8 µm to its east end, and two M5 straps beside the access area over
5 to 10 µm, with their vias to M6 and the stacks to M9 (44 supply shapes
fewer). The stage was stopped at placement. The clearance became the spacing
and one track (136 nm on M6, 120 nm on M5), and the second grid equals run
11's shape for shape.

Results
=======

The floorplan of run 14 gives::

    floorplan: channel M6 x 125.952 to 190.404, y 56.257 to 60.713 um (69 tracks)
    floorplan: access area M5 and M6 x 125.952 to 130.800, y 56.257 to 60.713 um
    pdn: 0 supply shapes in the monitor's channel and access area

Placement does not see the channel, and run 14's placement gives the same
figures as run 11's. Global route lost 1.35% of its M6 capacity. The hold
figure at placement comes from a separate session at FF on the placed
database with ideal clocks, before the tree's hold repair.

==============================  ================  ================
Figure                          Run 11            Run 14
==============================  ================  ================
Setup WNS at SS, placement      +88.2 ps          +88.2 ps
Hold WNS at FF, placement       −13.1 ps          −13.1 ps
Overflow, placement estimate    0                 0
Overflow, global route          0                 0
Setup WNS at SS, global route   +17.7 ps          +15.6 ps
Hold WNS at FF, global route    +8.7 ps           +11.8 ps
M6 capacity, global route       393,531           388,220
M6 usage, global route          8.39%             8.49%
M5 usage, global route          2.98%             3.00%
==============================  ================  ================

The congestion heat map could not be written in a batch session
(``GUI-0070`` and ``GUI-0072``), so the global-route guides were summed
instead, as µm of guide on each layer over the channel's x span, in the
channel's band and in the 5.4 µm bands on either side.

==============  ==========  ==========  ==========  ==========
Band            M6, run 11  M6, run 14  M5, run 11  M5, run 14
==============  ==========  ==========  ==========  ==========
North           184.3       216.3       54.9        57.8
Channel         123.8       0.0         18.9        22.7
South           44.5        124.4       57.2        61.1
==============  ==========  ==========  ==========  ==========

The wires that left the channel moved into the bands beside it. A band of
5.4 µm holds about 84 M6 tracks over the 64.5 µm span, or 5,400 µm of
track, so each band stays below 5% of it, and no gcell overflows.

Routing and ECO
===============

Detailed routing went from 15,577 markers in the first pass to 1,565, 810, 5
and 0, against 15,650, 1,586, 913, 9 and 0 in run 11. The ECO stage found
8 endpoints below its 10 ps hold margin at FF on its own extraction (worst
+4.6 ps) and added 8 buffers. It routed 150 kept nets near them again with
the 16 nets whose pins changed, and the router went from 583 markers to 28,
8, 7, 6, 6 and 0 in 7 steps, with no open net::

    eco: 8 new cells, 150 kept nets near them routed again
    eco: routing step 7, 0 violations
    eco: 0 signal nets without a wire
    eco: 0 router violations, setup WNS 44.2 ps (slow), hold WNS 5.3 ps (fast)

The repair estimate reached +10.0 ps, and the final extraction reads +5.3 ps
at a write data input of the state SRAM ``u_pfb_fir.u_state_o1``, which the
repair had not listed. The stage repairs once, before its routing, and the
cause of the change was not traced. The layout check on the detailed route (before the ECO)
and on the final database finds no shape of the block in the channel or the
access area::

    check_layout: PASS channel_blockages      channel found, access found (1 M6, 1 M5 found)
    check_layout: PASS channel_shapes         wires 0 nets, supply 0, instances 0, pins 0, fill 0

The check was seen to fail on copies of both databases with one M6 wire of a
new net drawn across the channel at y 58.512 µm, from x 150 to 160 µm::

    check_layout: FAIL channel_shapes         wires 1 nets, supply 0, instances 0, pins 0, fill 0
    check_layout: in the channel net channel_intruder
    CHECK LAYOUT FAIL

The abstract opens the channel and the access area and nothing else, and the
view check passes on it::

    abstract_lef: access area 125.952 56.257 130.8 60.713 open on V4 M5 V5
    abstract_lef: channel 125.952 56.257 190.404 60.713 open on M6
    check_views: PASS monitor_channel          M6 channel 125.952 56.257 190.404 60.713, M5 access ...
    check_views: 0 failures

Sign-off
========

Run 14 is one ``make signoff`` from a clean checkout of e6b755f on 8 threads,
with the locked limits beside it. It took 11,659 s and ended::

    SIGNOFF PASS kinneret_lbt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check held every figure within 2% of run 11's. Setup at SS moved
from +38.6 to +44.2 ps on the same path in the FFT's first twiddle
multiplier, and the signal wire grew by 69 µm (0.02%).

==============================  ================  ================
Figure                          Run 11            Run 14
==============================  ================  ================
Setup WNS, function, SS         +38.6 ps          +44.2 ps
Setup WNS, function, TT         +225.4 ps         +225.4 ps
Setup WNS, function, FF         +274.8 ps         +274.9 ps
Setup WNS, shift, SS            +488.9 ps         +494.9 ps
Hold WNS, both modes, FF        +3.9 ps           +5.3 ps
Hold WNS, both modes, SS        +26.7 ps          +27.0 ps
Hold WNS, both modes, TT        +14.6 ps          +15.6 ps
Accumulator loop, SS            +326.3 ps         +327.0 ps
IR drop, VDD and VSS            0.91%, 0.88%      0.91%, 0.88%
Power at TT, clock tree         81.1, 7.4 mW      81.1, 7.4 mW
Placed cells                    62,514            62,522
Hold buffers                    3,854             3,862
Signal wire                     281,369 µm        281,438 µm
Worst slew                      265.2 ps, FF      282.2 ps, FF
Port skew, ``clk_core``         22.7 ps           23.0 ps
DRC beyond stock, stock         0, 18,100         0, 18,223
==============================  ================  ================

The hold buffers are 3,630 after the tree, 224 after global route and, in
run 14, 8 in the ECO stage. ``signoff run signoff/kinneret_lbt.toml
--release`` on run 14's build at e6b755f also ended ``SIGNOFF PASS``, with
29 checks passed in 1,685 s.

.. image:: routed_run14.png
   :width: 480

``flow/picture.tcl`` drew the picture from run 14's final database. The
channel shows as the pale band from the square to the east edge, where its
M5 and M6 obstructions lie over the density map.

What failed or went unchecked
=============================

* The first ECO pass of run 14 left hold at +5.3 ps against the stage's
  10 ps margin. A second repair after rerouting was not tried.
* The congestion heat map was not drawn. The guide sums above stand for it.
* The DRC deck read 52 of the die's 260 windows, as in run 11.
* The channel was checked against the block's own shapes only. No route of
  the SoC's wires through the abstract was tried.
* During detailed routing, CI ran beside the build at low priority for
  18 minutes, so run 14's time is longer than the build alone.
