=============================================
Run 12: ECO routing with the wires held aside
=============================================

Cause
=====

The ECO stage extracts the routed database for its timing before it makes
its edits and routes again. Extraction rewrites every net's wire in its own
order. It merges the paths, puts vias in the middle of paths and drops the
router's patch shapes, of which run 09's routed database holds 101,938. The
shapes that the database itself reports stay the same, but the detailed
router reads the rewritten wires back as other geometry. So every kept wire
came back to the router with shorts to the M2 rails, area and rectangle
markers, and the first pass met them in every tile, whatever the edits, the
guides or the rip-up mode (runs 07 and 10).

The detailed route stage never extracts before it routes, and the final
stage writes its database and DEF before it extracts. Run 10's check of the
routed database ran before any extraction, and the small block's trials
estimated parasitics from placement, so none of them saw it.

Evidence
========

A window of 25 × 25 µm of standard cells was cut from run 09's routed
database. The router's own check gave 22 markers on it before extraction and
22,681 after. A DEF written after extraction holds the same 14,538 vias but
no patch shapes (2,641 before), and read back into a new database it gives
the same 22,681 markers. The largest classes follow.

==============================  =======  ======
Marker                          Layer    Count
==============================  =======  ======
Rectangle only                  M3       8,172
Minimum area                    M2       5,633
Short                           M3       2,869
Rectangle only                  M2       1,161
End-of-line keep-out            M2       1,029
Short                           M2       710
==============================  =======  ======

One short puts net ``_005215_`` on the M2 ``VDD`` rail at x 74.421 µm, where
the database has only an M3 segment after a via in the middle of a path.
Which step of the router's reading sets the wrong layer was inferred from
the markers, not traced in its source.

On the same window the stage's recipe with extraction met 24,541 violations
in the first pass, and 0 with the wires held. Windows round an SRAM with its
channel and round the monitor's keep-out showed no explosion without
extraction, and neither did fill placed again, incremental global route or
legalisation with the old cells locked.

The jump at 30% of the first pass is not a band of the die. The router runs
a pass's tiles in four interleaved batches and updates the printed count as
each batch ends, and run 09's own detailed route shows the same steps.

Fix
===

The stage copies each net's wire before extraction and puts the copies back
on every net that kept its wire, once the edits are done. Nets that lost
their wires are routed as before. The incremental first pass takes tiles of
14 gcells, which halved its time on a window against 7, with the same
markers.

Results
=======

The stage as committed in b25d498 ran on run 09's routed database with its default
edits, a hold margin of 10 ps and 4 threads. The vias were already narrow and
no port needed a buffer. Hold repair added 26 buffers, so 52 nets lost their
wires and 63,489 kept them::

    eco: routed, setup WNS 54.6 TNS 0.0 ps (slow), hold WNS 2.9 TNS 0.0 ps (fast)
    [INFO RSZ-0032] Inserted 26 hold buffers.
    eco: 52 nets to route, guides cleared on 63489 routed nets
    eco: routing step 2, 36 violations
    eco: routing step 6, 3 violations
    eco: routing step 16, 3 violations

The passes went as follows.

======  ===================================  ==========  =========
Step    Pass                                 Markers     Time
======  ===================================  ==========  =========
1       incremental, every tile, size 14     152         19 min
2       mode 0, every tile                   36          38 min
3 to 5  mode 0, marker tiles                 9, 8, 8     4 min
6       mode 0, wider tiles round markers    3           5 min
7-16    mode 0, marker tiles                 3           22 min
======  ===================================  ==========  =========

The first pass had met 602,165 markers at 30% in run 10. The whole stage
took 1 h 26 min at 21.9 GB. Against the stage's own extraction, hold at FF
rose from +2.9 to +10.0 ps and setup at SS went from +54.6 to +54.8 ps.

==============================  ================  ================
Figure                          Run 10            Run 12
==============================  ================  ================
First pass                      602,165 at 30%,   152
                                1,523,224 at end
Markers after the last step     not reached       3
Hold WNS at FF, stage's own     not reached       +10.0 ps
``make eco``                    stopped           1 h 26 min
==============================  ================  ================

Misses
======

The stage does not converge yet. Three M2 shorts remain after 16 steps, each
between a kept net and a net of a new hold buffer (``net2924`` with
``net7544`` and ``net7545`` near (149.6, 91.7) µm, and ``net3462`` with
``net7533`` at (179.9, 101.0) µm). The kept net has no guide and so cannot
be moved, which is finding 2 of run 10. Keeping the guides of kept nets near
each new cell, or a last step that rips up every net of the marked tiles, are
the candidates, and neither was tried.

The stage is not fast. The two passes over every tile take 57 of its 86
minutes.

A first pass in mode 0 routes nothing where there are no markers, and the
stage counts only the router's markers, so an open net would pass it
silently. The stage has no check of open nets yet. Its report counts the
fill placed again among the cells added (81,090).

Unchecked
=========

The stage's database of this run was not signed off. ``make signoff`` does
not run the stage. Run 13 takes it on to run 11's routed database.
