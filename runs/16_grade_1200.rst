==============================================
Run 16: the 1200 MHz grade, release 1.3
==============================================

Cause
=====

The SoC's faster part clocks ``clk_core`` at 1200 MHz, so the block needs a
second grade, ``kinneret_lbt_1200``, at 833 ps. It is a drop-in for the
1062.5 MHz grade with the same RTL, ports, die, pins, macros, supply straps,
keep-out, channel and access area. Run 15 closed at 941 ps with +46.2 ps at
SS, so the period's 108 ps less leave about 62 ps to find in the
implementation.

``scripts/report_grade_paths.tcl`` (``make grade-paths``) times a database at
the grade's period at SS and sorts the failing endpoints by path class and
by unit. Run 15's routed database with its own extraction, timed at 833 ps,
gives the table below.

====================  ==========  ============  =========
Class                 WNS (ps)    TNS (ps)      Endpoints
====================  ==========  ============  =========
Twiddle multipliers   −61.8       −2,171.4      101
FIR multipliers       none        0             0
Squares               −3.9        −3.9          1
SRAM read             none        0             0
SRAM write            none        0             0
Ports                 none        0             0
Accumulator loop      none        0             0
Others                −27.3       −275.5        34
All                   −61.8       −2,450.9      136
====================  ==========  ============  =========

By unit the misses lie in ``u_fft64.u_twiddle_2`` (46 endpoints, worst
−61.8 ps), ``u_fft64.u_twiddle_1`` (55, −49.3 ps), ``u_fft64.u_butterfly_6``
(15, −27.3 ps), ``u_fft64.u_butterfly_1`` (16, −4.8 ps), two more
butterflies and one square of ``u_bin_power``. The six worst of the 20
worst paths::

    rank slack_ps  data_ps  cell_ps  wire_ps  skew_ps   lvt  slvt   rvt  class                endpoint
    1       -61.8    810.3    786.3     24.0    -32.1    10     9     0  twiddle_multipliers  u_fft64.u_twiddle_2.imag_by_real_low[24]$_DFF_P_/D
    2       -60.3    810.3    786.3     24.0    -30.8    10     9     0  twiddle_multipliers  u_fft64.u_twiddle_2.imag_by_real_low[22]$_DFF_P_/D
    3       -50.0    802.3    786.2     16.1    -27.7    13     4     0  twiddle_multipliers  u_fft64.u_twiddle_2.real_by_real_low[24]$_DFF_P_/D
    4       -49.3    808.5    750.8     57.7    -26.1    12     7     0  twiddle_multipliers  u_fft64.u_twiddle_1.imag_by_imag_high[18]$_DFF_P_/D
    5       -48.6    801.3    785.2     16.1    -27.5    13     4     0  twiddle_multipliers  u_fft64.u_twiddle_2.real_by_real_low[22]$_DFF_P_/D
    6       -48.6    800.3    781.8     18.5    -27.6    13     5     0  twiddle_multipliers  u_fft64.u_twiddle_2.real_by_real_low[23]$_DFF_P_/D

Data arrival counts from the launch clock pin, clock to output included, and
cells take 93% to 98% of it on each of the 20. Skew is the capture clock's
arrival less the launch clock's, with derates and reconvergence credit, and
it takes 13 to 38 ps from each of them. All 20 end in the two twiddle
multipliers, 17 at product registers and 3 at the output registers that the
products feed. The worst runs from a twiddle ROM register of ``u_twiddle_2``
to a product register, which the H-tree clocks from opposite halves of its
first split. Only the root buffers are common, so the 5% derates act on
about 180 ps of tree at the launch and 145 ps at the capture. The paths have
16 to 19 cells, of which 2 to 10 are already SLVT from synthesis.

Fixes
=====

The netlist and the die stay those of the 1062.5 MHz grade, so the starting
utilization stays at 53.82% in every trial. The grade's own settings are
setup margins for repair, stated with their reasons in the flow's settings.
Repair at placement, at the tree and after global route works on the
failing paths in order of slack, and its first move is a Vt swap at equal
footprint. Commit 75db862 sets them as follows.

1. Repair at placement keeps 45 ps of setup margin with ideal clocks. In
   trial 1 the tree took 48 ps from placement's +12.5 ps, with the skew and
   OCV above.
2. Repair after the tree keeps 20 ps on the placement estimate. In trial 1
   it stopped at +3.1 ps there, and the global route estimate read
   −37.9 ps.
3. Global route repairs setup again on its own estimate, before hold.

Trials
======

Each trial ran at 8 threads from run 15's flow at 833 ps and is judged at
global route, where setup and hold are on the routed estimate. The SLVT
shares are those of the twiddle multipliers, the FIR and the accumulators'
unit, with each cell given to the unit of the first register in its fanout.
Power is OpenSTA's estimate at TT with default activity, placement
parasitics and the grade's clock, which only compares trials. The
1062.5 MHz grade's global route gives 243.8 mW by the same estimate at
941 ps, or 275.4 mW at the same energy per cycle at 833 ps. Overflow was 0
and starting utilization 53.82% in every trial.

=====  ===========================  ===============  =========  ===========================  ===========  ==========
Trial  Change                       Setup WNS, TNS   Hold WNS   SLVT twiddle 1, 2, FIR,      Hold         Power
                                    at SS (ps)       at FF      accumulators, all (%)        buffers      estimate
                                                     (ps)                                    tree, route  (mW)
=====  ===========================  ===============  =========  ===========================  ===========  ==========
1      run 15's flow at 833 ps      −37.9, −1,285.8  +8.5       11.4, 12.3, 0.7, 14.6, 5.2   1,286, 284   276.4
2      setup repair after global    −25.1, −249.6    +8.6       11.4, 13.6, 0.7, 14.6, 5.4   1,286, 284   276.6
       route
3      margins of 45 ps at          −4.0, −21.8      +9.8       11.5, 14.5, 0.7, 14.6, 5.5   1,272, 297   277.8
       placement and 20 ps at the
       tree, as trial 2
4      trial 3 with power           −13.4, −395.0    +10.4      11.3, 14.4, 0.6, 13.1, 5.3   1,272, 161   276.6
       recovery after the setup
       repair
5      trial 4 with setup repaired  0.0, 0.0         +12.0      11.4, 14.5, 0.7, 13.2, 5.4   1,272, 125   276.7
       again on new routes
=====  ===========================  ===============  =========  ===========================  ===========  ==========

The repair after global route reached +0.02 ps on its own view in trial 2,
and the hold buffers and legal placement that follow it took that back to
−25.1 ps. The margins of trial 3 moved most of the work ahead of the tree,
where placement reached +41.0 ps and the tree +15.9 ps, and 155 cells
swapped to SLVT at placement, 23 at the tree and 60 after global route.
SLVT went to the twiddle multipliers, whose second unit rose from 12.3% to
14.5%, and the accumulators' unit received none.

Trial 3's estimate rose 0.9% in energy per cycle over the 1062.5 MHz grade,
against a power target that allows none, so trials 4 and 5 added OpenROAD's
power recovery. Trial 4 resized 7,412 cells, mostly to RVT, and lowered the
estimate by 0.4%, but left many paths at no slack, which the legal placement
after hold repair took to −13.4 ps. Recovery crashed the session with a
segmentation fault when it ran ahead of setup repair, so trial 5 kept its
order and repaired setup once more after a new incremental route. That met
setup and hold on the estimate and saved 172 hold buffers against trial 3.

Trial 3 was routed first. Its sign-off gave 91.19 mW, within the 91.5 mW
target, and +12.0 ps of setup at SS, so trial 3 is the grade's flow and
trial 5 was not routed.

Routing markers
===============

The routed trial 3 also kept two M3 spacing markers, which sign-off's
routing check failed::

    eco: routing step 6, 2 violations
    ...
    eco: routing step 16, 2 violations
    eco: 2 router violations, setup WNS 12.0 ps (slow), hold WNS 9.3 ps (fast)
    fail rules/Metal_Spacing/M3: 2 in routing/violations.txt: VSS and net3608 at 33.777 68.604 um, VSS and net3608 at 33.777 69.096 um

``net3608`` is a scan enable net of 57 pins in the filter's tap 4. The
ECO stage put a hold buffer, ``hold4226``, within its halo of the net's M1
to M3 wire, so it routed the net again along its guide. Both markers lie on
M3 at x 33.77 µm, 0.49 µm apart, at the via stack of the M5 strap at
x 33.78 µm, between the scan flip-flops ``u_pfb_fir.tag_valid[3]`` and
``[4]`` that the net reaches there. The detailed route stage had routed the
same net with 0 violations, and the ECO stage locks the existing cells while
it places the new buffers.

Three strategies were tried on the markers, each on the grade's ECO stage.

1. Mending along the guide, the stage's own schedule, kept them from step 6
   to step 16.
2. Ripping up every net of a marker's tile once the markers stalled for two
   steps (commit 671aaff) took them from 2 to 300 in the first release
   attempt, since the stage clears the guides of the kept nets and those
   nets could not be routed again.
3. Mending off the guide at twice the marker cost and four times the
   fixed-shape cost (commit 6353b18) left them at 2 through step 16.

Two more sessions on the stage's routed database destroyed the net's wire
and routed it again from its guide, once along the guide and once off it,
and each ended at the same two markers. The ECO stage went back to its own
schedule in commit 6c0f5b6, and the markers stand in ``signoff/pending``
with the grade's first record. A fix needs the net's pin access at those two
flip-flops, or a hold buffer placed away from the net, and neither was tried.

Final paths
===========

The 1200 MHz grade's routed database with its extraction, timed by the same
report at 833 ps, has no failing endpoint. Its worst paths now end in the
first twiddle multiplier and in the second butterfly's delay line, and the
first port path is 12th::

    rank slack_ps  data_ps  cell_ps  wire_ps  skew_ps   lvt  slvt   rvt  class                endpoint
    1        12.0    741.5    693.6     47.9    -26.7    11     8     0  twiddle_multipliers  u_fft64.u_twiddle_1.real_by_real_low[23]$_DFF_P_/D
    2        12.5    741.3    690.1     51.2    -27.3    13     6     0  twiddle_multipliers  u_fft64.u_twiddle_1.real_by_imag_low[22]$_DFF_P_/D
    3        15.4    737.3    686.0     51.3    -27.0    13     6     0  twiddle_multipliers  u_fft64.u_twiddle_1.real_by_imag_low[24]$_DFF_P_/D
    4        17.8    748.4    706.5     41.9    -19.1    11     9     0  others               u_fft64.u_butterfly_2.line[11].word[17]$_DFFE_PP_/D
    12       19.9    344.6    311.5     33.1        -     6     0     1  ports                u_tx_mask.txout_tdata[3]$_DFFE_PP_/D
    14       21.4    720.0    709.1     10.9    -37.2    14     4     0  fir_multipliers      u_pfb_fir.g_part[1].g_tap[4].partial_middle[12]$_DFF_P_/D

Path 12 starts at ``txout_tready``, whose 375 ps budget leaves it about
430 ps at 833 ps. The standard cells by unit and Vt follow, with fill, decap
and taps left out and each cell given to the unit of the first register in
its fanout.

============================  =======  =======  =====  =====  ===========  ===========
Unit                          Cells    LVT      SLVT   RVT    SLVT, 833    SLVT, 941
                                                              ps (%)       ps (%)
============================  =======  =======  =====  =====  ===========  ===========
``u_fft64.u_twiddle_1``       7,814    6,905    895    14     11.5         11.5
``u_fft64.u_twiddle_2``       8,047    6,866    1,168  13     14.5         12.3
``u_subband_energy``          3,787    2,918    554    315    14.6         15.3
``u_bin_power``               3,144    2,921    201    22     6.4          6.4
``u_pfb_fir``                 11,379   10,777   78     524    0.7          0.7
FFT butterflies               14,777   14,439   227    111    1.5          1.5
Others and clock tree         11,834   10,816   248    770    2.1          2.1
All                           60,782   55,642   3,371  1,769  5.5          5.2
============================  =======  =======  =====  =====  ===========  ===========

The second twiddle multiplier took 215 more SLVT cells than in the
1062.5 MHz grade and the first 7, while the accumulators' unit,
``u_subband_energy``, took none. Its 554 SLVT cells are those that synthesis
maps into the accumulator loop in both grades, and its share falls from
15.3% to 14.6% because repair put 170 more RVT cells there. The loop has
+225.2 ps at 833 ps.

Sign-off
========

Run 16 is one ``make signoff SIGNOFF_FLAGS_kinneret_lbt_1200=--record`` of
both grades from a clean checkout of 22ccd8d, side by side on 8 threads
each. It took 5,193 s and ended::

    SIGNOFF PASS kinneret_lbt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row kinneret_lbt_1200:record: remove the row
            note: 18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kinneret_lbt_1200 (not signed off): 27 passed; failed: record; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults
    compare_abstracts: PASS build/kinneret_lbt_1200/abstract/kinneret_lbt.lef: 2682 lines against 2682, 0 differ

The 1062.5 MHz grade rebuilt run 15's figures to the last digit. The
1200 MHz grade's routing check failed on the two markers above, which stand
in ``signoff/pending``. Its record was written with the routing check open,
so the pending row for the record had nothing under it and failed, and
commit 056b11f removes it with the new rows of ``runs/signoff.csv``. The project's checks pass in both grades, and the two
abstracts are equal line for line. The two grades' figures follow.

==============================  ================  ================
Figure                          941 ps            833 ps
==============================  ================  ================
Setup WNS, function, SS         +46.2 ps          +12.0 ps
Setup WNS, function, TT         +233.6 ps         +130.0 ps
Setup WNS, function, FF         +283.4 ps         +173.2 ps
Setup WNS, shift, SS            +499.5 ps         +380.7 ps
Hold WNS, both modes, FF        +7.8 ps           +9.3 ps
Hold WNS, both modes, SS        +27.2 ps          +25.7 ps
Hold WNS, both modes, TT        +17.8 ps          +17.7 ps
Accumulator loop, SS            +336.7 ps         +225.2 ps
Power at TT                     80.99 mW          91.19 mW
Clock tree power at TT          7.411 mW          8.350 mW
IR drop                         0.91%             1.02%
Hold buffers                    1,494             1,599
Placed cells                    60,157            60,782
Signal wire                     276,615 µm        276,209 µm
Worst slew                      270.4 ps, SS      313.4 ps, SS
Port skew, ``clk_core``         14.1 ps           10.3 ps
Clock skew, sign-off            40.0 ps           50.4 ps
SLVT share, utilization         5.22%, 57.51%     5.55%, 57.75%
Router violations               0                 2
==============================  ================  ================

The 1200 MHz grade's energy per cycle is 0.3% below the 1062.5 MHz grade's,
so its power meets the 91.5 mW target with 0.3 mW to spare. Its hold
buffers are 1,272 at the tree, 297 after global route and 30 in the ECO
stage.

The 1200 MHz grade in run 16, by cell density, with the same floorplan as
the 1062.5 MHz grade:

.. image:: routed_run16_1200.png
   :width: 480

Checks of the grades
====================

``scripts/compare_abstracts.py`` compares the two abstracts line by line,
leaving out the comment that names the commit. It was seen to fail on the
1062.5 MHz grade's abstract against a copy with ``clk_core`` moved by
0.144 µm::

    compare_abstracts: FAIL moved.lef: 2682 lines against 2682, 1 differ
    compare_abstracts:   line 22: RECT 92.928 0 92.952 0.192 ;
    compare_abstracts:   line 22: RECT 93.072 0 93.096 0.192 ;

``scripts/check_mode_sdc.tcl`` reads the ``clk_core`` period and the six
period bounds of every mode and corner view against the grade. It was seen
to fail on the 1200 MHz grade's function mode view at SS from trial 3, with
the bound on the request level set back to 941 ps::

    check_mode_sdc: PASS clock_period     clk_core 833.0 ps in func mode                   limit 833 ps
    check_mode_sdc: FAIL core_bounds      3 bounds {833.000 941.000}                       limit 3 at 833 ps
    check_mode_sdc: PASS register_bounds  3 bounds {4000.000}                              limit 3 at 4000 ps
    check_mode_sdc: 1 failures

In run 16 all twelve views of the two grades pass it.

At 056b11f, ``signoff run signoff/kinneret_lbt.toml --release`` on run 16's
build ends ``SIGNOFF PASS`` with 29 checks passed. The 1200 MHz grade's
sign-off at that commit started ahead of the checkout's update and read the
old pending row for its record, which failed, with the record's other 20
items within 2% and the routing check open. It was not run again.

What was not done
=================

* The two routing markers stay, and with them the grade's sign-off and
  release 1.3.
* Trial 5 was not routed.
* A clock tree with shorter insertion, useful skew on the twiddle paths and
  a synthesis for the grade's period were not tried, since repair closed
  setup at equal area. The tree still takes 13 to 38 ps of skew and OCV from
  the worst twiddle paths.
