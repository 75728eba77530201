=================
Kinneret-LBT runs
=================

Each run that decided something has a record beside this table. The
figures are at the SS corner with ideal clocks, 28 ps of setup uncertainty
and 5% derates. Hold, DRC and IR drop are not run until the clock tree and
routing exist.

=====  =====================  ============  ==========  ========  ========  ===========  ===========  ============
Run    Stage                  Commit        WNS (ps)    TNS (ps)  Hold      Overflow     DRC          Area (µm²)
=====  =====================  ============  ==========  ========  ========  ===========  ===========  ============
01     synthesis, TAPS 8      291e2bd       not timed   --        --        --           --           13,022
02     detail_place, TAPS 8   a2020a8       +67.4       0         not run   0            not run      13,688
03     detail_place, TAPS 6   this commit   +56.4       0         not run   0            not run      13,129
=====  =====================  ============  ==========  ========  ========  ===========  ===========  ============

Area is the cell and macro area of the run's last stage, by Liberty for
synthesis and by LEF after placement.
