===========================================================
Run 13: ECO routing with kept wires near new cells rerouted
===========================================================

Cause
=====

Run 12 ended with three M2 shorts, each between a net that kept its routed
wire and the net of a new hold buffer. A new cell lands where fill stood,
and the kept M2 and M3 wires that pass over that spot stay where they are.
The stage clears the guides of every kept net, since track assignment lays
new wires for each net with a guide (run 10), and the router then has no
guide along which to move a kept net. So the markers between the new pins
and the kept wires could only be mended from the new net's side, and some
could not.

Fix
===

Commit a990be6 changes the ECO stage in three ways.

1. Once the edits are legalised and the held wires are back, every kept net
   with a wire or a via on M1 to M3 within a halo of a new cell loses its
   wire and keeps its global-route guide, so the router lays it again with
   the new nets. The halo is 0.5 µm to each side, about 14 M2 tracks, and
   one row up and down (``ECO_HALO_X`` and ``ECO_HALO_Y``). The wires are
   walked by the database's wire decoder. The search alone took 316 s on
   run 11's routed database in a trial with 44 cells.
2. After routing, the stage counts the signal nets with two or more
   connections and no wire, since the router's markers say nothing of an
   open net.
3. ``cells_added`` in ``reports/eco.rpt`` counts the new cells without the
   fill that the stage places again.

Results
=======

The stage of commit a990be6 ran on run 11's routed database with its default
edits and a hold margin of 10 ps, on 4 threads. The vias were already narrow and no port
needed a buffer. Hold repair found 22 endpoints below the margin and added
23 buffers, and 305 kept nets near them were routed again with the 45 nets
whose pins changed::

    [INFO RSZ-0046] Found 22 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 23 hold buffers.
    eco: 23 new cells, 305 kept nets near them routed again
    eco: 45 nets to route, guides cleared on 62529 routed nets
    eco: routing step 7, 0 violations
    eco: 0 signal nets without a wire
    eco: 0 router violations, setup WNS 38.6 ps (slow), hold WNS 10.0 ps (fast)

The passes went as follows.

======  ===================================  =============  =========
Step    Pass                                 Markers        Time
======  ===================================  =============  =========
1       incremental, every tile, size 14     1,017          15 min
2       mode 0, every tile                   48             24 min
3 to 6  mode 0, marker tiles                 13, 9, 8, 8    6 min
7       mode 0, marker tiles                 0              8 min
======  ===================================  =============  =========

The first pass met more markers than in run 12 (152), since it routed 350
nets against 52, and the later passes cleared them all. The stage took
1 h 12 min from start to end, with a peak of 21.8 GB.

==============================  ================  ================
Figure                          Run 12            Run 13
==============================  ================  ================
Routed database                 run 09's          run 11's
Nets routed again               52                350
First pass                      152               1,017
Markers after the last step     3                 0
Routing steps                   16                7
Open nets                       not checked       0
Hold WNS at FF, stage's own     +2.9 to +10.0 ps  +3.9 to +10.0 ps
``make eco``                    1 h 26 min        1 h 12 min
==============================  ================  ================

Sign-off of the ECO database
============================

``make signoff`` then ran on the stage's database, in a copy of the tree of
a990be6 with ``FINAL_SOURCE`` set to the ECO database, which is the
Makefile of the commit that follows it. The stages up to detailed routing
were run 11's and were not run again. The hand-off views, the project's own
checks and the sign-off took 48 min after the final stage, and the sign-off
compared its figures with run 11's record::

    PASS  slack        48 of 48 items passed, 298 s
    PASS  drc          3 of 3 items passed, 1325 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kinneret_lbt: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

The worst hold path at FF moved to another scan data input of the status
register, ``u_status_output.energy[123]`` from
``u_channel_access.result_energy[122]``, with 10.0 ps. The project's own
checks passed, with the accumulator loop at +328.7 ps.

.. image:: routed_run13.png
   :width: 480

The layout of the ECO database, shaded by cell density.

==================================  ================  ================
Figure (sign-off)                   Run 11            Run 13
==================================  ================  ================
Verdict                             PASS              PASS
Hold WNS, FF, both modes            +3.9 ps           +10.0 ps
Hold WNS, SS, both modes            +26.7 ps          +27.8 ps
Hold WNS, TT, both modes            +14.6 ps          +17.3 ps
Setup WNS, function mode, SS        +38.6 ps          +38.6 ps
Setup WNS, function mode, TT        +225.4 ps         +225.1 ps
Setup WNS, shift mode, SS           +488.9 ps         +488.7 ps
Port skew, ``clk_core``, SS         22.7 ps           22.7 ps
Worst max slew                      265.2 ps at FF    265.2 ps at FF
Static IR drop, worst rail          0.91%             0.91%
Power at TT, workload               81.1 mW           81.1 mW
Wire length                         281,369 µm        281,384 µm
Cell area                           8,661 µm²         8,663 µm²
Router violations                   0                 0
DRC markers beyond stock            0                 0
Accumulator loop at SS              +326.3 ps         +328.7 ps
==================================  ================  ================

Misses
======

The stage is still slow for a small change. The two passes over every tile
take 39 of its 72 minutes, and the halo search about 5 more.

The markers of steps 2 to 6 were not read, since the stage writes the
router's report only at its end.

Unchecked
=========

The stage ran again on 8 threads, the flow's own count, on the same routed
database. It went through the same seven steps with the same counts and
wrote a database identical byte for byte to that of the 4-thread run, in
58 min beside the sign-off run.

No clean ``make signoff`` has been made with the stage in it. The run here
took its stages up to detailed routing from run 11, made on 8 threads as a
clean run makes them. The DRC deck read 52 of the die's 260 windows.
