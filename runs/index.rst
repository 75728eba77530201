=================
Kinneret-LBT runs
=================

Each run that decided something has a record beside this table. The
figures are setup at the SS corner, with ideal clocks up to run 03 and the
built tree in run 04, whose hold is at the FF corner. Runs 02 to 04 include
28 ps of setup uncertainty and 5% derates, and run 00 includes neither. Runs
05 and 06 are the sign-off command's figures on the routed design with
extracted parasitics, and their DRC column counts the deck's markers beyond
those of stock blocks, with the router's own count after it. Runs 08, 09 and
11 are also sign-off runs, each made by one ``make signoff`` from a clean
checkout, and run 11 is the first that passed. Runs 00 to 02 used the RTL of
the commit named and flow scripts from before their first commit, and runs
03 to 09 and 11 used the commit named for both. Run 10 used the ECO stage of
the commit named and of later commits, as its record says. Run 12 is the ECO
stage of the commit named on run 09's routed database, and run 13 the ECO
stage with its wires near new cells routed again, on run 11's, with a
sign-off of its database. Run 14 is one ``make signoff`` from a clean
checkout with the monitor's channel and the ECO stage, and is release 1.1.
Run 15 is the same with scan chains ordered by clock leaf and SRAMs clocked
from the earliest leaf near them, and is release 1.2. Run 16 is one ``make
signoff`` of both grades from a clean checkout, the 1062.5 MHz grade at
941 ps and the 1200 MHz grade at 833 ps, with a row for each. The 1200 MHz
grade's router left two markers, so run 16 is not a release. Run 17 is the
same at 2528e99 with the RTL repair of 955a5b7 and the power test, and is
not a release either. Run 18 is the same at e7f0a05 with the scan chain
exit mended. It signs off the 1062.5 MHz grade, and its 833 ps row gives
the flow's estimate on the routed database, since the grade's ECO stage
stopped. Run 19 has the SRAM clock buffers and the ECO's full routing. Its
stages up to detailed routing come from one ``make signoff`` from a clean
checkout of 02ffd14, and its ECO stages and sign-off from ``make signoff``
at 7cbcc68 on that build. It signs off both grades.

=====  =====================  ============  ==========  ========  ========  ===========  ===========  ============
Run    Stage                  Commit        WNS (ps)    TNS (ps)  Hold      Overflow     DRC          Area (µm²)
=====  =====================  ============  ==========  ========  ========  ===========  ===========  ============
00     FFT alone, placed      a2020a8       −64         −1,073    not run   not run      not run      4,359
01     synthesis, TAPS 8      a2020a8       not timed   --        --        --           --           13,022
02     detail_place, TAPS 8   a2020a8       +67.4       0         not run   0            not run      13,688
03     detail_place, TAPS 6   08d08bf       +56.4       0         not run   0            not run      13,129
04     global_route, TAPS 6   4833aaa       +21.6       0         +2.5      0            not run      13,600
05     sign-off, routed       521fadf       +36.1       0         −2.8      0            150 and 3    13,565
06     sign-off, banks apart  3311029       +37.5       0         +0.7      0            145 and 0    13,577
07     ECO trials             a9c1dc9       not routed  --        --        --           --           --
08     sign-off, fixes        6e591fe       +45.9       0         +7.2      0            0 and 0      13,619
09     sign-off, SWAP stage   b824a0c       +46.2       0         +2.9      0            0 and 0      13,625
10     ECO routing trials     6e591fe       not routed  --        --        --           --           --
11     sign-off, passed       b25d498       +38.6       0         +3.9      0            0 and 0      13,577
12     ECO, wires held        b25d498       +54.8       0         +10.0     --           router 3     --
13     ECO, signed off        a990be6       +38.6       0         +10.0     --           0 and 0      13,578
14     sign-off, channel      e6b755f       +44.2       0         +5.3      0            0 and 0      13,577
15     sign-off, hold repair  281aa8e       +46.2       0         +7.8      0            0 and 0      13,405
16     sign-off, 941 ps       22ccd8d       +46.2       0         +7.8      0            0 and 0      13,405
16     sign-off, 833 ps       22ccd8d       +12.0       0         +9.3      0            0 and 2      13,464
17     sign-off, 941 ps       2528e99       +43.9       0         +9.6      0            0 and 0      --
17     sign-off, 833 ps       2528e99       −31.0       −31.0     −81.9     0            0 and 3      --
18     sign-off, 941 ps       e7f0a05       +43.9       0         +9.6      0            0 and 0      13,457
18     detail_route, 833 ps   e7f0a05       +10.9       0         +3.7      0            not run, 0   --
19     sign-off, 941 ps       7cbcc68       +44.3       0         +9.1      0            0 and 0      13,446
19     sign-off, 833 ps       7cbcc68       +10.9       0         +9.0      0            0 and 0      13,495
=====  =====================  ============  ==========  ========  ========  ===========  ===========  ============

Area is the cell and macro area of the run's last stage, by Liberty for
synthesis and by LEF after placement.
