==========================================
Kinneret-LBT Integration
==========================================

.. sectnum::

Block
=====

``kinneret_lbt`` is delivered as one flat hard block on ASAP7 with eight SRAM
macros inside it. The SoC places two instances, one for each 80 MHz carrier.
Each instance has its own clock, reset, register, scan and supply pins, and
its own keep-out for a thermal and process monitor.

Every measured figure in this datasheet is marked with the run that gave
it. Run 15, release 1.2, built commit 281aa8e by one ``make signoff`` from a
clean checkout, and a second clean ``make signoff`` of 5860398 gave the same
database and figures. It reorders the scan chains by clock leaf after the
tree and repairs hold with 1,494 buffers in place of 3,862. Its figures stand
in the clock section (5.1), the SRAM estimates (10.3) and the hold item of
section 11. The other sections still give run 14 (commit e6b755f, release
1.1). Run 15 has the same floorplan, pins, supply grid, keep-out and channel,
as its layout check and view checks found, but its port slacks, power, arcs
and cell counts were not read into this datasheet. The hand-off views are
written from the database of the ECO stage, which repairs hold on the routed
design. Limits are the specification's. Runs 14 and 15 are both signed off,
and section 11 lists what stays open or rests on estimates.

Outline and pins
================

Outline
-------

The block is a rectangle, and its outline is the die. Coordinates in this
datasheet are in the block's own frame, with the origin at the south-west
corner and orientation N.

========================  ===============================================================
Item                      Value (run 14)
========================  ===============================================================
Die                       190.404 × 126.900 µm (24,162 µm²)
Core                      188.244 × 124.740 µm, inset 1.08 µm on every side
Signal routing            M2 to M7, clock nets as well
Supply grid               M1 and M2 rails, M5 and M6 straps, M8 and M9 grid
Signal pins               M4 on the west and east edges, M5 on the north and south edges
Supply pins               M9 straps over the block
========================  ===============================================================

Any orientation that keeps the M9 straps vertical (N, FN, S, FS) suits the
SoC grid. The pin sides below are for orientation N, and mirroring moves them
with it.

Pin sides
---------

Each interface sits on one stretch of one edge. Every signal pin is a
0.192 × 0.024 µm shape on the die boundary, reaching 0.192 µm into the block.
Within a stretch the pins follow their names in order, buses by bit, from
south to north on the west and east edges and from west to east on the north
and south edges. The stretches below give the first and last pin centre.

.. list-table::
   :header-rows: 1
   :widths: 36 8 8 8 40

   * - Interface
     - Pins
     - Edge
     - Layer
     - Stretch (µm, run 14)
   * - ``sense_*``
     - 36
     - west
     - M4
     - y 3.324 to 18.828
   * - ``reg_*``, ``clk_reg``, ``rst_reg_n``
     - 81
     - west
     - M4
     - y 107.436 to 123.708
   * - ``status_*``
     - 65
     - north
     - M5
     - x 87.516 to 132.876
   * - ``txin_*``
     - 35
     - north
     - M5
     - x 144.252 to 186.684
   * - ``txout_*``
     - 35
     - east
     - M4
     - y 83.052 to 122.508
   * - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``
     - 4
     - south
     - M5
     - x 92.940 to 97.452, in that order
   * - ``scan_in``, ``scan_out``
     - 24
     - south
     - M5
     - x 6.684 to 183.756
   * - ``VDD``, ``VSS``
     - 12 each
     - top
     - M9
     - section 3.1

The scan pins stand in pairs, input then output, with chain 11 first. Chains
11 and 0 to 4 lie west of the clock pins, and chains 5 to 10 east of them.

Supply
======

Supplies and straps
-------------------

The block has one supply domain, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps of its own grid, which run north to south over nearly the whole
height. Below them, M8 straps run east to west and are joined to M9 by via
arrays inside the block. The M8 straps are not pins, and M8 over the block
belongs to the block. Both layers use the same settings, a 1.6 µm strap every
16.2 µm for each net, with ``VSS`` first and ``VDD`` 2.8 µm further on. The
first ``VSS`` strap is centred 2.0 µm inside the core edge.

=====  ==========  ===  ======  ===========  ======  =============================  ===========
Layer  Direction   Net  Width   Pitch        Count   Centres (µm, run 14)           Use
=====  ==========  ===  ======  ===========  ======  =============================  ===========
M9     vertical    VSS  1.6 µm  16.2 µm      12      x = 3.08 + 16.2 k,             pin
                                                     y 1.071 to 125.937
M9     vertical    VDD  1.6 µm  16.2 µm      12      x = 5.88 + 16.2 k,             pin
                                                     y 1.071 to 125.829
M8     horizontal  VSS  1.6 µm  16.2 µm      8       y = 3.08 + 16.2 k,             inside
                                                     x 2.28 to 182.08
M8     horizontal  VDD  1.6 µm  16.2 µm      8       y = 5.88 + 16.2 k,             inside
                                                     x 5.08 to 184.88
=====  ==========  ===  ======  ===========  ======  =============================  ===========

The SoC grid connects to the block at M9 only. Each SoC M9 strap over the
block lies on one of its pins with the same centre and width, and the SoC's M8
straps stop at the block's edge. If the SoC's M9 grid keeps the 16.2 µm pitch
and the 2.8 µm offset between the nets, two instances in the same orientation
fit it when their x origins differ by a whole number of pitches. The y
position is free as far as the supply is concerned.

Inside the block, M5 straps (0.120 µm, every 5.4 µm, and every 2.7 µm over
the state memories) and M6 straps (0.288 µm, every 5.4 µm) carry the supply
from the M8 and M9 grid down to the M1 and M2 rails. Where an M6 strap
crosses an M9 strap of its net, a via stack joins them with at most three
columns of cuts. Its M7 pad is therefore 0.516 µm across (run 14), within
the 640 nm that the kit's rules allow as the width of M7.

IR drop
-------

The static drop limit is 3% of the supply on each rail, and the block and the
SoC grid share it, since their drops add. The block's share was taken from
the sign-off run with the supply held ideal over the twelve M9 pin shapes of
each net, at TT and with the workload power of section 9. The drop along the
SoC's M9 straps and above, down to the block's pins, is the SoC's share.

=====  ======================  ======================  ======================
Rail   Block's drop (run 14)   Worst place (µm)        Left for the SoC grid
=====  ======================  ======================  ======================
VDD    0.91% (6.35 mV)         (61.996, 42.24)         2.09%
VSS    0.88% (6.13 mV)         (138.424, 104.496)      2.12%
=====  ======================  ======================  ======================

Both worst places lie on SRAM macros, the ``VDD`` one on the state SRAM
``u_pfb_fir.u_state_o2`` west of the keep-out and the ``VSS`` one on the page
SRAM ``u_tx_mask.u_page_a`` north-east of it. The power figures under this
drop rest on the SRAM estimates (section 10.3).

Keep-out
========

Each instance leaves a square free for the SoC's thermal and process
monitor. It is 6% of the die, centred at 60% of the width and 45% of the
height, computed from the die and rounded outward to the placement grid.

=========================  ====================================================
Item                       Value (run 14)
=========================  ====================================================
Square                     x 95.148 to 133.380 µm, y 37.935 to 76.275 µm
Share of the die           6.07%
=========================  ====================================================

The layers inside the square are used as follows.

===================================  ==========================================================
Layers                               Inside the square
===================================  ==========================================================
Placement, M1 to M4                  free for the monitor. The block places no cell, fill,
                                     decap or tap there, has no rail or wire there, and its
                                     rows end at the square's edges.
M5 to M7                             the block's. Its signal wires and its M5 and M6 straps
                                     may cross the square.
M8 and M9                            the block's supply grid
===================================  ==========================================================

The monitor may therefore place its cells and route on M1 to M4 within the
square. Above M4 it reaches the SoC only through the channel below. The
abstract leaves the same layers open there (section 10.1). The layout check
of run 14 found no cell, fill or decap and no M1 to M4 wire or supply shape
of the block in the square.

Channel to the monitor
----------------------

The block leaves the SoC a channel on M6 from the monitor's square to the
east edge, and an access area in the square where the SoC's wires drop onto
the monitor's M4 pins. The figures below are for the block in orientation N,
with the origin at its lower left corner.

=============================  ====================================================
Item                           Value (run 14)
=============================  ====================================================
East edge stretch              y 56.257 to 60.713 µm at x 190.404 µm, no pin there
Channel                        x 125.952 to 190.404 µm, y 56.257 to 60.713 µm, on M6
Tracks                         69 M6 tracks at 64 nm
Access area                    x 125.952 to 130.800 µm, y 56.257 to 60.713 µm
Layers in the access area      V4, M5, V5 and M6, with M4 below open over the square
Supply                         ``VDD`` and ``VSS`` of the SoC, run through the channel
=============================  ====================================================

The channel is sized for 32 signal wires and a ``VDD`` and ``VSS`` pair of
120 nm wires with 72 nm of spacing, which take 38 of the 69 tracks. The
monitor's signal and supply pins must lie on M4 under the access area. The
SoC routes along the channel on M6 only. The block's M5 and M7 wires and
eleven pairs of its M5 straps cross under and over the channel, and its M6
straps run 136 nm from each side of it, so the SoC's wires keep the kit's
spacing to them. The monitor takes its supply from the SoC's grid through
the channel, because the block offers no supply landing in the square and
its own IR drop budget does not cover the monitor's current. The layout
check of run 14 found no shape of the block on M6 in the channel and none
on V4 to M6 in the access area.

Clocks and resets
=================

Clocks
------

The two clocks are asynchronous to each other in function mode, and the
block assumes no relation of phase or frequency between them. The register
handshake (section 8) and the two reset releases are the only crossings. In
shift mode both clocks run at 10 ns, and since no scan chain crosses between
them, their phase is free there too.

===========  ============  ========  =====================================================
Clock        Function      Shift     Domain
===========  ============  ========  =====================================================
clk_core     941 ps        10 ns     datapath, detection, TX mask, register bank, SRAMs
clk_reg      4.0 ns        10 ns     register port front end
===========  ============  ========  =====================================================

Each tree is built inside the block, and its insertion delay must be taken
into the SoC's clock tree. The port budgets of section 6 count from the mean
arrival of the clock at the block's registers, which the following table
gives at each corner (SS at 0.63 V and 100 °C, TT at 0.70 V, FF at 0.77 V
and 0 °C).

========================================  ============  ============  ============
Figure (run 15)                           SS            TT            FF
========================================  ============  ============  ============
``clk_core`` mean arrival at registers    284.1 ps      208.4 ps      166.5 ps
``clk_core`` worst port register          14.1 ps       10.0 ps       8.4 ps
``clk_reg`` mean arrival at registers     89.3 ps       63.4 ps       49.7 ps
========================================  ============  ============  ============

The worst port register is the largest distance from the mean among the 219
registers that ``clk_core`` ports meet, against a limit of 5% of the period
(47.05 ps). All 219 stay within it at every corner. The worst, the TX input
register ``u_tx_mask.input_entry_0[17]``, has its clock at 298.2 ps at SS
against the mean of 284.1 ps. The 79 port registers of ``clk_reg`` stay
within 2.9 ps of their mean at SS. The sign-off's clock skew over the
``clk_core`` registers is 40.0 ps at SS, and the spread at TT and FF was not
read in run 15. The ``clk_core`` slew is at most 41.0 ps at TT against a
limit of 60 ps.

The tree is built from ``BUFx12_ASAP7_75t_L`` at every level with 846 clock
buffers. Each SRAM's clock pin hangs on the earliest leaf within 15 µm of
it, and each scan chain is ordered by the clock leaf of its flip-flops once
the tree is built (section 7). Hold is repaired to 10 ps at FF after the
tree, 12 ps after global route and 10 ps in the ECO stage, on top of the
8 ps of hold uncertainty, and the flow keeps at least 5 ps at FF on the
final extraction. Timing inside the block allows 28 ps of setup
and 8 ps of hold uncertainty and derates of 5% on cells and nets, 10% on the
SRAM macros.

Resets
------

Each domain has its own active-low reset. It asserts asynchronously, without
a clock, and is released through a two-flop synchronizer of its own clock.

===========  =========  ==================================================================
Reset        Domain     Effect
===========  =========  ==================================================================
rst_core_n   clk_core   core state and register bank. It also clears the acknowledge
                        synchronizer of the register port at once.
rst_reg_n    clk_reg    ``reg_port`` alone. The core keeps running.
===========  =========  ==================================================================

Most control registers take the synchronized reset synchronously, so each
clock must run while its reset is low. The handshake flip-flops that drive
ports are cleared asynchronously, and no port accepts a transfer while the
logic behind it is in reset. The resets are sequenced as follows.

1. At power-up, hold both resets low with both clocks running. The testbench
   holds both for 36 core cycles before the first release, and the
   gate-level runs of the final netlist from random and all-ones starts pass
   with that (run 14).
2. Release the resets in either order and at any phase. Each release takes
   effect after two rising edges of its own clock. A register request that
   waits while the core is in reset is served once the core is out of reset,
   and ``reg_ack`` never rises during a core reset.
3. ``sense_tready`` and ``txin_tready`` rise in the first cycle after the
   core's synchronized release. The sensing input then discards samples up
   to the first one with ``sense_tuser``.
4. TX gains stay at zero until software has written the shadow page and
   swapped it in, and the TX stream has been aligned on ``txin_tlast``. SRAM
   contents are undefined after power-up.

Either reset may also be asserted alone in mid-traffic. The interface
datasheet's section on resets gives the outcome at each port.

``scan_en`` and ``test_mode`` are static in each mode and are not timed. They
are held at 0 in function mode and at 1 in shift mode.

Port budgets
============

The budgets below are the external delays in the constraints and the sign-off
limits. Each counts from the mean clock arrival at the block's registers
(section 5.1) and applies to an interface's handshake signals in both
directions.

=================  ===========  ===================  ===================  ===============
Interface          Clock        Input delay          Output delay         Left inside
                                (max, min)           (max, min)           the block
=================  ===========  ===================  ===================  ===============
``sense_*``        clk_core     375 ps, 0            375 ps, 0            566 ps
``txin_*``         clk_core     470 ps, 0            470 ps, 0            471 ps
``txout_*``        clk_core     375 ps, 0            375 ps, 0            566 ps
``status_*``       clk_core     none                 515 ps, 0            426 ps
``reg_*``          clk_reg      1.8 ns, 0            1.8 ns, 0            2.2 ns
``scan_*``, func   by chain     375 ps, 0            375 ps, 0            566 ps
``scan_*``, shift  by chain     3.0 ns, 0            3.0 ns, 0            7.0 ns
=================  ===========  ===================  ===================  ===============

In shift mode the function ports keep their function-mode budgets, while the
tester holds them still. Scan ports of chains 0 to 10 are timed to
``clk_core`` and those of chain 11 to ``clk_reg``. The resets have no budget.
Inside the block each is bounded to one period of its own clock from the pin
to its synchronizers.

The budgets assume the following of the logic on the other side.

* A maximum input delay is the time that the other side takes, from the clock
  edge at the block's registers to a settled value at the pin. A minimum of 0
  means that the value never changes before that edge.
* A maximum output delay is what the other side needs for its wire and setup
  before the next edge. A minimum of 0 means that its hold requirement,
  clock lateness included, is at most 0.
* Every input is driven as if by a ``BUFx4_ASAP7_75t_R``, and every port
  carries 5 fF. The Liberty views leave both out (section 10.2), so the SoC
  times its own drivers and loads with them.
* The AXI4-Stream slaves (``sense_*``, ``txin_*``) have skid buffers, and
  their ``tready`` outputs are registers. ``status_valid`` cannot be held
  off, so the MAC scheduler takes every beat.

Every port has a buffer of its own at the pin, and hold repair has added
buffers behind most inputs. Past these buffers each port meets a register,
except two inputs. ``txin_tvalid`` also sets the count and write pointer of
the TX input skid buffer and the next ``txin_tready``. ``txout_tready``
drives the load enable of the TX output registers through one mux level,
because a registered ready would lose one beat and repeat the next when it
falls for one cycle.

The worst slacks at the ports follow, in function mode and for the scan ports
in shift mode. Each is what is left beyond the budget above, with the
uncertainty and derates of section 5.1.

=================  =========  ===================  ===================  ==============================
Ports              Direction  Setup at SS          Hold at FF           Worst pin (setup, hold)
                              (run 14)             (run 14)
=================  =========  ===================  ===================  ==============================
``sense_*``        in         325.8 ps             23.9 ps              ``sense_tdata[23]``,
                                                                        ``sense_tdata[25]``
``sense_tready``   out        392.6 ps             55.3 ps
``txin_*``         in         134.4 ps             21.0 ps              ``txin_tvalid``,
                                                                        ``txin_tdata[18]``
``txin_tready``    out        239.8 ps             82.8 ps
``txout_tready``   in         128.6 ps             19.0 ps
``txout_*``        out        376.8 ps             51.0 ps              ``txout_tvalid``,
                                                                        ``txout_tlast``
``status_*``       out        164.0 ps             52.7 ps              ``status_data[63]``,
                                                                        ``status_data[16]``
``reg_*``          in         2,036.7 ps           16.7 ps              ``reg_wdata[7]``,
                                                                        ``reg_addr[1]``
``reg_*``          out        2,006.6 ps           49.6 ps              ``reg_rdata[1]``, ``reg_ack``
``scan_in``        in         6,758.2 ps           13.8 ps              ``scan_in[0]``, ``scan_in[11]``
``scan_out``       out        6,763.5 ps           43.5 ps              ``scan_out[11]``, ``scan_out[10]``
=================  =========  ===================  ===================  ==============================

``txout_tready`` has the smallest setup slack of the ports. Its path at SS
passes one hold buffer and the port buffer, then the load enable logic and a
placement repair buffer, before the mux level, and ends at
``u_tx_mask.txout_tdata[1]``. The block's worst setup path lies inside the
FFT (section 11).

Scan chains
===========

The block has 12 chains, shifted at 100 MHz with ``scan_en`` and
``test_mode`` at 1. The chains are stitched by location after global
placement, and each stays within one clock. Once the clock tree is built,
each chain is reordered so that flip-flops on one clock leaf follow each
other and the chain passes from leaf to leaf in order of arrival, latest
first, which keeps most links free of hold buffers. ASAP7's scan flip-flops have
only an inverted output, so a chain of odd length returns its input
inverted. The chains of run 14 follow, with the polarity that the shift
simulation saw at the final netlist.

=====  ==========  ===========  ===========
Chain  Clock       Flip-flops   Polarity
=====  ==========  ===========  ===========
0      clk_core    676          true
1      clk_core    677          inverted
2      clk_core    677          inverted
3      clk_core    676          true
4      clk_core    677          inverted
5      clk_core    677          inverted
6      clk_core    677          inverted
7      clk_core    676          true
8      clk_core    677          inverted
9      clk_core    677          inverted
10     clk_core    677          inverted
11     clk_reg     129          inverted
=====  ==========  ===========  ===========

The 14 synchronizer, reset-synchronizer and asynchronously cleared handshake
flip-flops are on no chain. In run 14 a random stream passed through all 12
chains of the final netlist at 10 ns with no mismatch.

Register port handshake
=======================

The register port works in ``clk_reg`` at the pins. The protocol that a
requester sees is given in the interface datasheet's register port protocol
section. Inside, ``reg_port`` passes each request to ``reg_bridge`` in
``clk_core`` by a four-phase level handshake, with the steps below.

====  ==========  ==============================================================
Step  Clock       Event
====  ==========  ==============================================================
1     clk_reg     ``reg_req`` and the request fields are registered at the port.
2     clk_reg     In idle, the request level rises and the fields are held.
3     clk_core    The request level passes a two-flop synchronizer.
4     clk_core    The held fields are captured, and the register bank performs
                  the access.
5     clk_core    The read data is held, and the acknowledge level rises.
6     clk_reg     The acknowledge level passes a two-flop synchronizer.
7     clk_reg     ``reg_ack`` is high for one cycle, with ``reg_rdata``.
8     clk_reg     The request level falls.
9     clk_core    The core sees the request fall and drops its acknowledge.
10    clk_reg     The port sees the acknowledge low and is idle again. A held
                  ``reg_req`` starts the next request.
====  ==========  ==============================================================

The fields and the read data stay stable while the levels that qualify them
cross, so only the two levels pass synchronizers. The constraints bound the
crossing paths as follows, each without a hold check.

.. list-table::
   :header-rows: 1
   :widths: 42 42 16

   * - From
     - To
     - Bound
   * - ``u_reg_port.request_level``
     - ``u_reg_bridge.u_request_sync``, first stage
     - 941 ps
   * - ``u_reg_port.request_write*``, ``u_reg_port.request_address*``
     - ``u_reg_bridge.bus_write*``, ``u_reg_bridge.bus_address*``
     - 941 ps
   * - ``u_reg_bridge.acknowledge_level``
     - ``u_reg_port.u_acknowledge_sync``, first stage
     - 4.0 ns
   * - ``u_reg_bridge.response_read_data``
     - ``u_reg_port.reg_rdata``
     - 4.0 ns

A reset of ``clk_reg`` alone drops the request level, and the core returns
to idle without a spurious access. ``rst_core_n`` clears the acknowledge
synchronizer at once, so that no acknowledge reaches ``reg_ack`` while the
core is in reset.

Once the register bank performs a write to ``SWAP``, the swap request takes
two register stages to the TX mask, as a page access does. A swap and a page
write performed in one core cycle therefore meet a symbol boundary together,
as the interface datasheet's section on page writes, swaps and symbol
boundaries gives. The testbench's swap boundary run passes on the final
netlist too (run 14).

Power at TT
===========

Power was computed at TT on the routed design with its extracted parasitics,
from the activity of the testbench's full-rate workload at 941 ps and 4.0 ns.
The activity comes from a simulation without cell delays, so glitch power is
left out. The SRAMs have typical-only views, and their power is counted both
by their Liberty and by the specification's estimates of 3.5 mW for each
``fakeram_256x64`` and 2 mW for each ``fakeram7_256x32``.

====================================================  ====================
Part                                                  Power at TT (run 14)
====================================================  ====================
Clock tree                                            7.4 mW
Sequential cells                                      10.8 mW
Combinational cells                                   13.8 mW
SRAMs by their Liberty (8 macros)                     24.1 mW
SRAMs by estimate (6 × 3.5 mW and 2 × 2 mW)           25.0 mW
Total of one instance                                 81.1 mW
====================================================  ====================

Leakage (1.1 mW in run 14, 1.0 mW of it in the SRAMs' Liberty) is included
in the parts above.

Hand-off
========

Views
-----

The block is handed off as the views below, all written from run 14's
post-ECO database. The abstract, the Liberty views, the physical netlist and
the SDC files name the script and the commit that wrote them on their first
line. Each view was checked as it was built, the abstract, the Liberty views
and the physical netlist against the netlist and the DEF, and each SDC file
against the source constraints (section 10.2). Every check passed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Content
   * - ``final.gds``
     - layout with fill, decap and tap cells. The SRAM cells are empty,
       since the kit has no layout for them.
   * - ``abstract/kinneret_lbt.lef``
     - outline, signal pins, M9 supply pins and obstructions
   * - ``final_slow.lib``, ``final_typical.lib``, ``final_fast.lib``
     - Liberty in function mode at SS, TT and FF (section 10.2)
   * - ``final.v``
     - logical netlist, without fill, decap and tap cells
   * - ``final_physical.v``
     - netlist of every cell, with the 40,042 fill, 41,039 decap and 3,358
       tap cells of run 14, and with ``VDD`` and ``VSS`` as ports that every
       cell's supply pins connect to, for LVS
   * - ``final.spef``
     - parasitics by the kit's single set of extraction rules, which serves
       all three corners
   * - ``final_<mode>_<corner>.sdc``
     - constraints of each mode (``func``, ``shift``) at each corner
       (``slow``, ``typical``, ``fast``), with the routed clock arrivals
       written as numbers (section 10.2)

The abstract obstructs every routing and cut layer from M1 to M8 over the
whole outline, except for an opening at each signal pin by its layer's
spacing. Over the monitor's square, M1 to M4 and the cuts V0 to V3 are left
open, and V4 and the layers above stay obstructed except in the access area,
where V4, M5, V5 and M6 are open. M6 is also open over the channel to the
east edge (section 4.1). M9 is obstructed except
for twelve columns 6.4 µm wide that run the full height, each holding one
``VSS`` and one ``VDD`` strap with 1.0 µm of clearance beside them. The SoC
can therefore run its own M9 supply straps along the block's pins and no
other M9 wire over the block.

Timing views
------------

Each Liberty view comes from a session that loads only its own corner, so
that its arcs carry that corner's delays alone. It holds a setup and hold
arc at ``clk_core`` or ``clk_reg`` for each timed input, a clock-to-output
arc for every output, and the insertion delay of each clock tree. The arcs
leave out the driving cell and the 5 fF port load that the block's own
constraints assume, so they start from an ideal input edge and the output
tables are not offset by a fixed load. They also leave out the timing
derates of the constraints, since ``write_timing_model`` does not carry
them, and the clock uncertainty. The SoC applies its own derates, which then
reach the delay arcs but not the setup and hold arcs. Those arcs are
therefore optimistic against the block's own sign-off by the derate on their
paths inside the block.

The table below gives one input and one output as examples. Setup and hold
refer to the rising edge at the clock pin. A negative setup means that the
data may settle after that edge, because the clock reaches the registers
later than the data does. The clock-to-output figures are at 5.76 fF, the
table point nearest the 5 fF load of the block's constraints.

=======================================  ==================  ==================  ==================
Arc (run 14), rise and fall              SS                  TT                  FF
=======================================  ==================  ==================  ==================
``sense_tdata[0]`` setup to clk_core     −96.3, −86.2 ps     −86.7, −85.3 ps     −79.4, −80.1 ps
``sense_tdata[0]`` hold to clk_core      124.5, 121.8 ps     105.9, 108.6 ps     94.4, 101.5 ps
``txout_tvalid`` clock to output         395.0, 390.2 ps     292.6, 290.1 ps     233.4, 232.6 ps
=======================================  ==================  ==================  ==================

``sense_tdata[0]`` meets the port register ``u_sense_input.port_beat[0]``,
and ``txout_tvalid`` leaves the register ``u_tx_mask.txout_tvalid``. Neither
path touches an SRAM, and no arc of the views passes through one, so the
data part of every arc rests on the cells' own views. The ``clk_core`` tree
also drives the clock pins of the eight SRAMs, whose typical-only input
capacitance loads it at every corner. The ``clk_core`` insertion inside each
arc, and the arrivals of section 5.1, rest on that view in this small part.

The SDC of each mode and corner holds the block's own constraints as plain
SDC, with the driving cell, the port loads, the uncertainty and the derates.
Its port budgets are written as numbers. An input delay is the budget plus
the arrival at a reference register's clock pin near the mean of section
5.1, and an output delay is the budget less that arrival, with the late
arrival for ``-max`` and the early one for ``-min``. Each file states its
reference pins and arrivals in its header. Timed alone on run 14's database,
each file gave the same worst and total slack, endpoint count and slack at
every port as the block's source constraints, within 0.01 ps.

Estimates
---------

The SRAMs have typical-only views in the kit, so every figure that rests on
them is an estimate. These are the following.

* Timing of paths to and from the SRAMs, which carries a 10% derate. In run
  15 the worst such path has 293.8 ps of setup slack at SS, from the read
  data of the page SRAM ``u_tx_mask.u_page_a`` to the TX gain registers, and
  the worst hold slack is 7.8 ps at FF, at the write data input ``wd_in[7]``
  of the state SRAM ``u_pfb_fir.u_state_e2``. Both were timed with the
  block's constraints in a session of their corner on run 15's final
  database, since the sign-off lists only the worst path of each endpoint.
  The hold path is also the block's worst hold path at FF in the sign-off,
  so the block's hold margin is an estimate too.
* The power of section 9 and the IR drop of section 3.2.
* The SRAM areas of the GDS, which are empty, so DRC and LVS took the SRAMs as
  their LEF pins alone.

Open items
==========

Run 14 ends its sign-off with ``SIGNOFF PASS``. Its 29 applicable checks
passed, lock and record among them. Five did not apply, each for a stated
reason. The configuration freezes nothing, the kit has no antenna rules, no
rebuilt view and no hardened block without a netlist are listed, and no
fault is listed for the run. The record check held the run's figures within
2% of the block's recorded sign-off figures. The project's own checks passed
on the same build, the scan shift through all 12 chains, the reset
four-state check, the layout check (SLVT cells 5.03%, utilization 58.24%,
keep-out and channel) and the accumulator loop, with 327.0 ps of setup
slack at SS.

Run 14 differs from run 11 in the channel of section 4.1 and in its ECO
stage, whose database gives the views. The stage added 8 hold buffers on
run 14's routed database and routed them and 150 nets near them again to
zero markers. No entry stands in the block's list of known misses.

The sign-off slacks of run 14 follow. Hold is the same in both modes.

=============  ============  ============  ============
Check          SS            TT            FF
=============  ============  ============  ============
Setup, func    44.2 ps       225.4 ps      274.9 ps
Setup, shift   494.9 ps      605.5 ps      667.1 ps
Hold           27.0 ps       15.6 ps       5.3 ps
=============  ============  ============  ============

The worst setup path at SS runs inside the FFT's first twiddle multiplier,
from ``u_fft64.u_twiddle_1.rom_data_imag[2]`` to
``u_fft64.u_twiddle_1.imag_by_imag_high[18]``. Every ``clk_core`` port
register stays within the 5% port skew limit (section 5.1). No pin exceeds
the 320 ps slew limit, and the worst slew is 282.2 ps at FF. The DRC deck
found no marker beyond those of stock blocks in the windows that it read,
and LVS found no open or short (run 14).

The items below stand open. The first concerns the block's margin, and the
others rest on what the kit and the checks provide.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Hold at FF
     - 7.8 ps in run 15, at the write data input ``wd_in[7]`` of the state
       SRAM ``u_pfb_fir.u_state_e2``, a path that rests on the SRAM's
       typical-only view. The ECO stage repairs once, before it routes, on
       an estimate for the nets it changes, and keeps the 5 ps that the flow
       asks of the final extraction.
   * - Liberty derates
     - The Liberty views carry neither the timing derates nor the clock
       uncertainty of the constraints. Their setup and hold arcs are
       therefore optimistic against the block's own sign-off by the derate
       on their paths inside the block (section 10.2).
   * - DRC sample
     - The DRC deck read 52 of the die's 260 windows, and the other 208 were
       not checked.
   * - LVS without devices
     - The kit has no LVS deck. LVS traced the GDS's metal and vias to the
       cells' pins and extracted no device, and it took the SRAMs as their
       LEF pins alone.
   * - SRAM estimates
     - The SRAMs have typical-only views. Timing to and from them, the power
       of section 9 and the IR drop of section 3.2 rest on those views and on
       the specification's power estimates (section 10.3).

