=============================================
Run 07: ECO trials on the routed databases
=============================================

Cause
=====

Sign-off of runs 05 and 06 failed on ports that meet logic with no buffer,
and run 05 also on hold at FF and on the M7 landing pads of the supply via
stacks (run 05's record gives the figures). The ``eco`` stage is meant to
mend all three on the routed database, so that the placement and the rest of
the routing stay as they are. It was tried three times, with flow commits
767dc07 and a9c1dc9, and no trial finished.

Trials
======

Every trial got through the changes themselves. The stage narrowed the two
via arrays that touch M7 to four and six columns (0.630 and 0.602 µm across
on M7), found the ports by the rule that sign-off applies (15 in run 05,
where it named the same 15, and 16 in run 06, with ``reg_req`` added), and
repaired hold against the routed extraction.

==================  =================  =================  =================
Figure              Trial 1            Trial 2            Trial 3
==================  =================  =================  =================
Database            run 05             run 06             run 06
Flow commit         767dc07            a9c1dc9            a9c1dc9
Start setup, SS     +36.1 ps           +37.5 ps           +37.5 ps
Start hold, FF      -4.4 ps            +3.4 ps            +3.4 ps
Port buffers        15                 16                 16
Hold buffers        29                 6                  6
Old cells locked    no                 yes                yes
Vias narrowed       yes                yes                no
Router, first pass  106,866 at 40%     595,985 at 30%     595,985 at 40%
==================  =================  =================  =================

The first trial let the detailed placer move any cell while it legalized
the new ones, so the second locked every cell from before the ECO. The second
still met hundreds of thousands of violations partway through the router's
first pass, so the count does not come from moved cells alone. The third
left the supply vias as they were, with ``M7_MAX_WIDTH`` set to 100 µm on
make's command line, and met exactly the same 595,985 violations, so the
narrowed vias are not the cause either. Each trial was stopped there. The
cause is not yet found. What the trials share, and what the first detailed
route did not have, is the existing routing, the new cells' nets and the
incremental global route.

Outcome
=======

The final views of run 06 are written from its detailed route, without the
ECO, and its sign-off keeps the port and M7 misses. The next trial takes the
port buffers and the hold buffers apart, and reads the router's markers in
the tiles where the count jumps, to find what it cannot absorb. Buffering
the scan ports at placement and narrowing the M7 pads in the power grid stage
would remove the need for this ECO.
