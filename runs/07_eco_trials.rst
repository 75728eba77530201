=============================================
Run 07: ECO trials on the routed databases
=============================================

Cause
=====

Sign-off of runs 05 and 06 failed on ports that meet logic with no buffer,
and run 05 also on hold at FF and on the M7 landing pads of the supply via
stacks (run 05's record gives the figures). The ``eco`` stage is meant to
mend all three on the routed database, so that the placement and the rest of
the routing stay as they are. It was tried twice, with flow commits 767dc07
and a9c1dc9, and neither trial finished.

Trials
======

Both trials got through the changes themselves. The stage narrowed the two
via arrays that touch M7 to four and six columns (0.630 and 0.602 µm across
on M7), found the ports by the rule that sign-off applies (15 in run 05,
where it named the same 15, and 16 in run 06, with ``reg_req`` added), and
repaired hold against the routed extraction.

==================  =================  =================
Figure              Trial 1            Trial 2
==================  =================  =================
Database            run 05             run 06
Flow commit         767dc07            a9c1dc9
Start setup, SS     +36.1 ps           +37.5 ps
Start hold, FF      -4.4 ps            +3.4 ps
Port buffers        15                 16
Hold buffers        29                 6
Old cells locked    no                 yes
Router, first pass  106,866 at 40%     595,985 at 30%
==================  =================  =================

The first trial let the detailed placer move any cell while it legalized
the new ones, so the second locked every cell from before the ECO. The second
still met hundreds of thousands of violations partway through the router's
first pass, so neither count comes from moved cells alone. Both trials were
stopped there. The cause is not yet found. What the two share, and what the
first detailed route did not have, is the existing routing, the narrowed
supply vias and the incremental global route.

Outcome
=======

The final views of run 06 are written from its detailed route, without the
ECO, and its sign-off keeps the port and M7 misses. The next trial takes the
changes apart, the port buffers alone first, to find the one that the router
cannot absorb. Moving the scan ports' buffers into placement and leaving M7
pads narrower in the power grid stage would remove the need for this ECO.
