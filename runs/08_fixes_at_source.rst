=======================================================
Run 08: port buffers, supply via stacks and hold margin
=======================================================

Cause
=====

Run 06 failed sign-off on two classes and met hold by 0.7 ps at FF. The ECO
stage meant to mend them on the routed database did not converge (run 07),
so this run removes each where it arises. It used the RTL of ef9de3e and the
flow of 6e591fe, and ran as one ``make signoff`` from a clean checkout.

Port buffers
------------

Run 06's sign-off named 16 ports that meet logic with no buffer::

    fail port_buffers: 16 ports meet logic with no buffer or pad between:
    reg_req, rst_reg_n, scan_in[11], scan_out[0], scan_out[10] and 11 more

No stage buffered the ports. Most had a buffer only because placement repair
had put one on a long port net. The scan ports are stitched after global
placement, and ``rst_reg_n``, ``reg_req`` and ``txout_tready`` drive a gate
or a flip-flop over a short net.

The global placement stage now runs ``buffer_ports`` after the chains are
stitched, which gave 117 input and 146 output buffers. ``buffer_ports``
leaves out inputs under case analysis, so ``scan_en`` and ``test_mode`` get
theirs from ``insert_buffer``. Their nets are repaired at detailed placement
with the case analysis lifted, which the clock tree stage did before (131
buffers on ``scan_en``).

Supply via stacks
-----------------

Run 06's deck found 145 markers of M7.W.2 (``Max. horizontal width of M7 :
640nm``). M6 reaches the M9 straps through via stacks, and pdngen filled each
crossing with a full array, whose M7 landing pad was 1.542 µm across. The
power grid stage now gives ``add_pdn_connect`` for M6 to M9 at most three
columns of cuts (``PDN_STACK_COLUMNS``). The pads are 0.516 µm across, and
the stage fails when a pad is wider than 640 nm. It was seen to fail with 14
columns::

    pdn: widest M7 via pad 1.542 um, limit 0.640 um
    Error: pdn.tcl, 95 pdn: an M7 via pad is 1.542 um wide

Hold at FF
----------

Run 06's worst hold paths at FF, from the sign-off's hold report, were the
unbuffered ``scan_in[11]`` to a scan input, then the LFSR seed loads of
``channel_access``::

    Startpoint: scan_in[11] (input port clocked by clk_reg)
    Endpoint: u_reg_port.port_address[0]$_DFF_P_
                                            0.0007   slack (MET)
    Startpoint: u_channel_access.lfsr[63]$_SDFFE_PN1P_
    Endpoint: u_reg_bank.seed[4]$_SDFFE_PN0P_
                                            0.0034   slack (MET)

Hold was repaired to 10 ps after the tree and kept 3.4 ps on the flop paths
after routing. The margin is now 15 ps. The port buffer takes the
``scan_in[11]`` path out of the list.

Report
======

From ``reports/cts.rpt``::

    cells                      66355
    hold_buffers               4190
    hold_buffers_sram          361
    insertion_clk_core_slow_ps 311.9

From ``reports/global_route.rpt``::

    grt_overflow               0
    setup_wns_slow_ps          13.2
    hold_wns_fast_ps           11.0

The router took 1 h 15 min on 8 threads, with 14,717, 1,311, 651, 18 and 0
violations after its first five passes. From the sign-off run::

    FAIL  electrical   13 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row
            kinneret_lbt:electrical:port_buffers: remove the row
    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/rule/M7.W.2: nothing fails under the pending row
            kinneret_lbt:drc:rule/M7.W.2: remove the row
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL kinneret_lbt (not signed off): 25 passed; failed: drc,
    electrical; open: record

The two failures are the pending rows of run 06, which no longer cover a
miss. Every check that judges the design passed.

Results
=======

The table compares run 06 with this run, both from their sign-off runs.

==============================  ================  ================
Figure                          Run 06            Run 08
==============================  ================  ================
Setup WNS, function mode, SS    +37.5 ps          +45.9 ps
Setup WNS, function mode, TT    +246.5 ps         +213.8 ps
Setup WNS, function mode, FF    +302.4 ps         +271.6 ps
Hold WNS, function mode, FF     +0.7 ps           +7.2 ps
Hold WNS, function mode, SS     +3.6 ps           +26.0 ps
Setup WNS, shift mode, SS       +558.1 ps         +557.4 ps
``txout_tready`` setup, SS      +126.1 ps         +107.3 ps
Ports without a buffer          16                0
DRC markers beyond stock        145 (M7.W.2)      0
Widest M7 via pad               1.542 µm          0.516 µm
Static IR drop, worst rail      1.22% (8.5 mV)    1.37% (9.6 mV)
Power at TT, workload           81.2 mW           81.3 mW
Placed cells                    61,768            62,997
Hold buffers after the tree     2,936             4,190
Wire length                     278,138 µm        278,726 µm
==============================  ================  ================

``txout_tready`` keeps its 375 ps budget with its buffer in, and its worst
path at SS still ends at ``u_tx_mask.txout_tlast``. The worst hold paths at
FF are now inside ``tx_mask``, from the entry registers to the count stage,
whose clock is gated (7.2 ps). IR drop rose by 1.1 mV with the narrower
stacks and stays under half of the 3% limit.

The project's own checks passed. The scan shift simulation moved a random
stream through all 12 chains, the four-state reset check passed, the layout
check found SLVT at 5.27% and utilization at 58.42% with the keep-out clean,
and the accumulator loop has +351.8 ps at SS. ``make signoff`` took 8,952 s
(2 h 29 min) on 8 threads and exited with the two stale rows above.

Unchecked
=========

The deck read 52 of the die's 260 windows. Power and IR drop rest on the
SRAMs' stated estimates, and paths through the SRAMs on their typical-only
views. The run used the bench of its commit, before the boundary runs were
added.
