=====================================
Run 10: ECO routing on a routed block
=====================================

Cause
=====

The ECO stage stopped in every trial of run 07 with hundreds of thousands of
router violations partway through the first pass, and those trials could
not tell the edits from the way of routing apart. This run first repeats the
stage with no edit at all, then finds the cause on a small block, and then
routes a small ECO on the block itself.

Control
=======

With ``ECO_EDITS`` empty, on run 06's routed database and the stage of
6e591fe, the stage made no change, placed the fill again and ran the router.
It met the same explosion as the trials::

    eco: edits {}
    eco: 0 port buffers:
        Completing 20% with 0 violations.
        Completing 30% with 596663 violations.

So the stage's way of routing is the cause, not its edits. Track
assignment laid 250,697 vertical and 174,939 horizontal wires, as many as a
full route of the design, since the routed database keeps a guide for every
net. A second trial, with the stage of b824a0c and seven hold buffers,
cleared the guides of all kept nets (track assignment then laid 77 wires), and still reached 596,427
violations at 30% and 1,302,659 at 80% of the first pass. It was stopped
there, as its memory reached 23 GB beside a running detailed route.

``drt::check_drc`` on the unchanged routed database, over a band 15 µm high,
gave 81 markers (55 ``Lef58EolKeepOut`` on M2 beside the M2 rails), where
the router had ended at 0. Over the whole die of run 08 it gave 691 (463
``Lef58EolKeepOut``, 125 metal spacing, 54 corner spacing, 35 end of line
spacing and 14 minimum width, 426 of them on M2). With the fill removed and placed again the result
was the same, so neither the read-back routing nor the fill explains the
count.

Cause, on a small block
=======================

The stage's steps were repeated on the platform's small example design,
routed with fill and decap placed before routing as in this flow, where
each trial takes about a minute. The default schedule there did not explode
but did not converge either (9, 4, 4 and then up to 91 markers after 64
passes with seven hold buffers). Three findings came out of it.

1. The router's first pass rips up every net in each tile. On a routed
   database it then lays the open nets across the kept wires.
2. A net without a guide cannot be ripped up, so clearing the guides of
   kept nets freezes them, and a marker next to one stays.
3. The clock nets with a non-default rule are read back with their pin vias
   at the wider rule, and are flagged at the clock buffers' pins even with
   no edit. The block has 44 such nets.

Fill before or after routing, and the fill placed again, made no
difference there. The router also has a single-step mode, in which each
pass is given with its own rip-up mode. The first pass in mode 3 routes only
the open nets, round the kept wires, and passes in mode 0 then mend the
markers. With every guide kept, seven hold buffers routed to 0 violations in
47 s, twenty in 53 s, and the control in 40 s, with all but a few kept nets'
wires unchanged.

Trials on the block
===================

The first pass was then made incremental (rip-up mode 3), with the later
passes in mode 0, and tried on run 08's routed database with the stage's
three edits and a hold margin of 10 ps. The vias were already narrow, no
port lacked a buffer, and hold repair added four buffers, so eight nets
lost their wires and 63,379 kept theirs::

    eco: routed, setup WNS 45.9 TNS 0.0 ps (slow), hold WNS 7.2 TNS 0.0 ps (fast)
    eco: via6_7_1600_288_3_3_114_114 3 to 3 columns, 0.516 um on M7
    eco: 0 port buffers:
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: 8 nets to route, 63379 routed nets kept

With every guide kept, track assignment laid 252,906 vertical and 176,074
horizontal wires, one set for every net, and the first pass ended with
1,523,224 violations after 18 minutes at 24 GB, with 483 nets reported
broken (``checkConnectivity break``). The router then stopped with a
segmentation fault before it wrote its markers. A last trial kept the
guides only of the eight open nets and of the 45 clock nets with a
non-default rule. Track assignment then laid 746 wires, and the first pass
still met exactly the same count::

    Completing 20% with 0 violations.
    Completing 30% with 602165 violations.

Outcome
=======

Four changes on the block, each with its reason, have not made the stage
converge: the edits left out (control), the guides of kept nets cleared, an
incremental first pass with all guides, and the same pass with the guides
of the open and clock nets only. The count appears in the same part
of the first pass every time and does not depend on the edits, the guides or
the rip-up mode, while the read-back routing is nearly clean by the router's
own check. The small block does not show it, so its cause is still open.
The stage stays in the flow with the single-step schedule and the guides of
the open and clock nets, which converges on the small block, and ``make
signoff`` does not run it. The last violations of a run are therefore still
mended at their source and by a new run.

Unchecked
=========

The router's markers of the first pass on the block were not read, since
no trial reached the point where they are written.
