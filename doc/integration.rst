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

The block comes in two grades, built by the same flow from the same RTL.
They differ in the core clock alone, and the 1200 MHz grade is a drop-in for
the 1062.5 MHz grade. Each grade is built in a folder of its own and signed
off under a configuration of its own.

======================  ===========  ==========  =======================  ================================
Grade                   Clock        Core clock  Build folder             Sign-off configuration
======================  ===========  ==========  =======================  ================================
``kinneret_lbt``        1062.5 MHz   941 ps      build/kinneret_lbt       signoff/kinneret_lbt.toml
``kinneret_lbt_1200``   1200 MHz     833 ps      build/kinneret_lbt_1200  signoff/kinneret_lbt_1200.toml
======================  ===========  ==========  =======================  ================================

Both grades have the same outline, pins, macro places, supply straps,
keep-out, channel and access area, so the SoC places either grade in the same
spot with the same abstract. Each grade has its own netlists, parasitics,
Liberty views, SDC views, power, slacks and cell counts (section 10.1).

Every measured figure in this datasheet stands in a table of the datasheet's
figures file, which ``scripts/integration_figures.py`` writes from the
build folder and the sign-off report of each grade. The first line of that
file names the commit and the release run of each grade, which is run 19 for
both grades. A table has one
column for each grade where the grades differ, and a single column where
they must agree, in which case the script has found both builds equal. It
takes a grade's sign-off report only if the sign-off read the final
database of that grade's build folder, and it fails on any file, report
section or line that it cannot read. The hand-off views are written from
the database of the ECO stage, which repairs hold on the routed design. Limits are the specification's, and section 11
lists what stays open or rests on estimates.

Outline and pins
================

Outline
-------

The block is a rectangle, and its outline is the die. Coordinates in this
datasheet are in the block's own frame, with the origin at the south-west
corner and orientation N.

.. include:: integration_figures.rst
   :start-after: .. outline begins
   :end-before: .. outline ends

Signals, clock nets as well, are routed on M2 to M7. The supply grid has M1
and M2 rails, M5 and M6 straps and an M8 and M9 grid. The signal pins are on
M4 on the west and east edges and on M5 on the north and south edges, and
the supply pins are the M9 straps over the block.

Any orientation that keeps the M9 straps vertical (N, FN, S, FS) suits the
SoC grid. The pin sides below are for orientation N, and mirroring moves them
with it.

Pin sides
---------

Each interface sits on one stretch of one edge. Every signal pin is a
rectangle on the die boundary, of the size that the table's last row gives.
Within a stretch the pins follow their names in order, buses by bit, from
south to north on the west and east edges and from west to east on the north
and south edges. The clock and test pins on the south edge stand in the
order ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``.

.. include:: integration_figures.rst
   :start-after: .. pins begins
   :end-before: .. pins ends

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
belongs to the block. Both layers use the same width and pitch, with
``VSS`` first in each pitch and ``VDD`` beside it. M5 straps, closer over the
state memories, and M6 straps carry the supply from the M8 and M9 grid down
to the M1 and M2 rails. Where an M6 strap crosses an M9 strap of its net, a
via stack joins them with at most three columns of cuts, so that its M7 pad
stays within the width that the kit's rules allow on M7.

.. include:: integration_figures.rst
   :start-after: .. straps begins
   :end-before: .. straps ends

The SoC grid connects to the block at M9 only. Each SoC M9 strap over the
block lies on one of its pins with the same centre and width, and the SoC's M8
straps stop at the block's edge. If the SoC's M9 grid keeps the block's M9
pitch and the offset between its ``VSS`` and ``VDD`` straps, two instances in
the same orientation fit it when their x origins differ by a whole number of
pitches. The y position is free as far as the supply is concerned.

IR drop
-------

The static drop limit is 3% of the supply on each rail, and the block and the
SoC grid share it, since their drops add. The block's share is the sign-off's,
with the supply held ideal over the M9 pin shapes of each net, at TT and with
the power of section 9. The drop along the SoC's M9 straps and above,
down to the block's pins, is the SoC's share.

.. include:: integration_figures.rst
   :start-after: .. ir_drop begins
   :end-before: .. ir_drop ends

The power figures under this drop rest on the SRAM estimates (section 10.3).

Keep-out
========

Each instance leaves a square free for the SoC's thermal and process
monitor. It is 6% of the die, centred at 60% of the width and 45% of the
height, computed from the die and rounded outward to the placement grid.

.. include:: integration_figures.rst
   :start-after: .. keepout begins
   :end-before: .. keepout ends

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
abstract leaves the same layers open there (section 10.1).

Channel to the monitor
----------------------

The block leaves the SoC a channel on M6 from the monitor's square to the
east edge, and an access area in the square where the SoC's wires drop onto
the monitor's M4 pins. The figures below are for the block in orientation N,
with the origin at its lower left corner.

.. include:: integration_figures.rst
   :start-after: .. channel begins
   :end-before: .. channel ends

In the access area, V4, M5, V5 and M6 are free for the SoC, with M4 below
open over the square. The SoC runs its own ``VDD`` and ``VSS`` through the
channel.

The channel is sized for 32 signal wires and a ``VDD`` and ``VSS`` pair of 120
nm wires with 72 nm of spacing, which take 38 of the M6 tracks in the channel.
The monitor's signal and supply pins must lie on M4 under the access area. The
SoC routes along the channel on M6 only. The block's M5 and M7 wires and some
of its M5 straps cross under and over the channel, and its M6 straps keep
clear of each side of it by the kit's spacing to the SoC's wires. The monitor
takes its supply from the SoC's grid through the channel, because the block
offers no supply landing in the square and its own IR drop budget does not
cover the monitor's current.

Clocks and resets
=================

Clocks
------

The two clocks are asynchronous to each other in function mode, and the
block assumes no relation of phase or frequency between them. The register
handshake (section 8) and the two reset releases are the only crossings. In
shift mode both clocks run at 10 ns, and since no scan chain crosses between
them, their phase is free there too.

===========  ====================  ========  =====================================================
Clock        Function              Shift     Domain
===========  ====================  ========  =====================================================
clk_core     941 ps or 833 ps      10 ns     datapath, detection, TX mask, register bank, SRAMs
clk_reg      4.0 ns                10 ns     register port front end
===========  ====================  ========  =====================================================

The function-mode period of ``clk_core`` is the grade's core clock of
section 1, and ``clk_reg`` runs at 4.0 ns in both grades. ``clk_reg`` may
stop at any point, between or during accesses, and an access completes once
it runs again.

Each tree is built inside the block, and its insertion delay must be taken
into the SoC's clock tree. The port budgets of section 6 count from the mean
arrival of the clock at the block's registers, which the following table
gives at each corner (SS at 0.63 V and 100 °C, TT at 0.70 V, FF at 0.77 V
and 0 °C).

.. include:: integration_figures.rst
   :start-after: .. clock_tree begins
   :end-before: .. clock_tree ends

A worst port register is the largest distance from the mean among the
registers that the clock's ports meet, against a limit of 5% of the period,
which is 47.05 ps at 941 ps and 41.65 ps at 833 ps for ``clk_core``. The
clock slew limit is 60 ps at TT.

The tree is built from ``BUFx12_ASAP7_75t_L`` at every level. Each SRAM's
clock pin has a buffer of its own, fed from the net that drives the earliest
leaf within 15 µm of the pin, and each scan chain
is ordered by the clock leaf of its flip-flops once the tree is built (section
7). Hold is repaired to 10 ps at FF after the tree, 12 ps after global route
and 10 ps in the ECO stage, on top of the 8 ps of hold uncertainty, and the
flow keeps at least 5 ps at FF on the final extraction. Timing inside the
block allows 28 ps of setup and 8 ps of hold uncertainty and derates of 5% on
cells and nets, 10% on the SRAM macros.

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
   four-state reset check, which simulates the RTL, passes with that
   (section 11).
2. Release the resets in either order and at any phase. Each release takes
   effect after two rising edges of its own clock. A register request that
   waits while the core is in reset is served once the core is out of reset,
   and ``reg_ack`` never rises during a core reset.
3. ``sense_tready`` and ``txin_tready`` rise at the third rising edge of
   ``clk_core`` after ``rst_core_n`` rises, so the first beat is taken at the
   fourth. The sensing input then discards samples up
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

=================  ===========  ===================  ===================  ====================
Interface          Clock        Input delay          Output delay         Left inside the
                                (max, min)           (max, min)           block, 941 ps and
                                                                          833 ps
=================  ===========  ===================  ===================  ====================
``sense_*``        clk_core     375 ps, 0            375 ps, 0            566 ps, 458 ps
``txin_*``         clk_core     470 ps, 0            470 ps, 0            471 ps, 363 ps
``txout_*``        clk_core     375 ps, 0            375 ps, 0            566 ps, 458 ps
``status_*``       clk_core     none                 515 ps, 0            426 ps, 318 ps
``reg_*``          clk_reg      1.8 ns, 0            1.8 ns, 0            2.2 ns
``scan_*``, func   by chain     375 ps, 0            375 ps, 0            566 ps, 458 ps
``scan_*``, shift  by chain     3.0 ns, 0            3.0 ns, 0            7.0 ns
=================  ===========  ===================  ===================  ====================

The budgets are the same in both grades, so what is left inside the block
shrinks with the core period. In shift mode the function ports keep their
function-mode budgets, while the tester holds them still. Scan ports of chains 0 to 10 are timed to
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

Every port has a buffer of its own at the pin, and hold repair adds
buffers behind inputs. Past these buffers each port meets a register,
except two inputs. ``txin_tvalid`` also sets the count and write pointer of
the TX input skid buffer and the next ``txin_tready``. ``txout_tready``
drives the load enable of the TX output registers through one mux level,
because a registered ready would lose one beat and repeat the next when it
falls for one cycle. Once the 28 ps of setup uncertainty is taken off, this
path keeps 538 ps inside the block at 941 ps and 430 ps at 833 ps.

The worst slacks at the ports follow, in function mode and for the scan ports
in shift mode. Each is what is left beyond the budget above, with the
uncertainty and derates of section 5.1, timed on each grade's final
database and extraction.

.. include:: integration_figures.rst
   :start-after: .. port_slacks begins
   :end-before: .. port_slacks ends

Scan chains
===========

The block has 12 chains, shifted at 100 MHz with ``scan_en`` and ``test_mode``
at 1. The chains are stitched by location after global placement, and each
stays within one clock. Once the clock tree is built, each chain is reordered
so that flip-flops on one clock leaf follow each other and the chain passes
from leaf to leaf in order of arrival, latest first, which keeps most links
free of hold buffers. ASAP7's scan flip-flops have only an inverted output, so
a chain of odd length returns its input inverted. The chains of each grade
follow, with the polarity that the shift simulation saw at its final netlist.

.. include:: integration_figures.rst
   :start-after: .. scan_chains begins
   :end-before: .. scan_chains ends

The 14 synchronizer, reset-synchronizer and asynchronously cleared handshake
flip-flops are on no chain. The shift simulation passes a random stream
through all 12 chains of each grade's final netlist at 10 ns and compares
every cycle (section 11).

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
crossing paths as follows, each without a hold check. One core period is
941 ps in ``kinneret_lbt`` and 833 ps in ``kinneret_lbt_1200``.

.. list-table::
   :header-rows: 1
   :widths: 42 42 16

   * - From
     - To
     - Bound
   * - ``u_reg_port.request_level``
     - ``u_reg_bridge.u_request_sync``, first stage
     - one core period
   * - ``u_reg_port.request_write*``, ``u_reg_port.request_address*``
     - ``u_reg_bridge.bus_write*``, ``u_reg_bridge.bus_address*``
     - one core period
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
boundaries gives. The testbench's swap boundary run covers this case.

Power at TT
===========

Power is the sign-off's, at TT on the routed design with its extracted
parasitics, at each grade's core period and 4.0 ns. Its activity is that of
the testbench's power test, which follows the workload in one run. It is
taken over 12,288 cycles in which the block accepts a sample and a TX
subcarrier in every cycle, with every subband granted and a page of non-zero
gains active, and the register port idle. The figures below come from
run 19. The activity comes from a simulation without
cell delays, so glitch power is left out. The SRAMs have typical-only views,
and their power is counted both by their Liberty and by the specification's
estimates. These are 3.5 mW for each ``fakeram_256x64`` and 2 mW for each
``fakeram7_256x32`` in ``kinneret_lbt``, and 3.95 mW and 2.26 mW in
``kinneret_lbt_1200``.

.. include:: integration_figures.rst
   :start-after: .. power begins
   :end-before: .. power ends

The sign-off gives leakage by Liberty alone, and it is included in the parts
above.

Hand-off
========

Views
-----

The block is handed off as the views below. Each grade's views are written
from its own post-ECO database into its own build folder, and only the
abstract is shared, since the grades have the same outline, pins and
obstructions. The abstract, the Liberty views, the physical netlist and the
SDC files name the script and the commit that wrote them on their first
line. Each view is checked as it is built, the abstract, the Liberty views
and the physical netlist against the netlist and the DEF, and each SDC file
against the source constraints (section 10.2). The checks' results stand in
section 11.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Content
   * - ``abstract/kinneret_lbt.lef``
     - shared by both grades. Outline, signal pins, M9 supply pins and
       obstructions.
   * - ``final.gds``
     - layout with fill, decap and tap cells. The SRAM cells are empty,
       since the kit has no layout for them.
   * - ``final_slow.lib``, ``final_typical.lib``, ``final_fast.lib``
     - Liberty in function mode at SS, TT and FF (section 10.2)
   * - ``final.v``
     - logical netlist, without fill, decap and tap cells
   * - ``final_physical.v``
     - netlist of every cell, with the fill, decap and tap cells, and with
       ``VDD`` and ``VSS`` as ports that every cell's supply pins connect
       to, for LVS
   * - ``final.spef``
     - parasitics by the kit's single set of extraction rules, which serves
       all three corners
   * - ``final_<mode>_<corner>.sdc``
     - constraints of each mode (``func``, ``shift``) at each corner
       (``slow``, ``typical``, ``fast``), with the routed clock arrivals
       written as numbers (section 10.2)

Every view but the abstract is written for each grade, in that grade's build
folder of section 1. The abstract is written in both folders, and the two
files must be equal line for line apart from their first line, which names
the commit. The figures script compares them.

.. include:: integration_figures.rst
   :start-after: .. abstract begins
   :end-before: .. abstract ends

The cells of each grade's layout, which ``final_physical.v`` lists, are
counted as follows.

.. include:: integration_figures.rst
   :start-after: .. physical_cells begins
   :end-before: .. physical_cells ends

The abstract obstructs every routing and cut layer from M1 to M8 over the
whole outline, except for an opening at each signal pin by its layer's
spacing. Over the monitor's square, M1 to M4 and the cuts V0 to V3 are left
open, and V4 and the layers above stay obstructed except in the access area,
where V4, M5, V5 and M6 are open. M6 is also open over the channel to the east
edge (section 4.1). M9 is obstructed except for one column over each ``VSS``
and ``VDD`` pair of pins, which runs the full height with 1.0 µm of clearance
beside the straps. The SoC can therefore run its own M9 supply straps along
the block's pins and no other M9 wire over the block.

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

The table below gives one input and one output of each grade as examples.
Setup and hold refer to the rising edge at the clock pin. A negative setup
means that the data may settle after that edge, because the clock reaches
the registers later than the data does.

.. include:: integration_figures.rst
   :start-after: .. arcs begins
   :end-before: .. arcs ends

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
reference pins and arrivals in its header. The SDC check times each file
alone on its grade's final database and compares the worst and total slack,
the endpoint count and the slack at every port with those of the block's
source constraints, within 0.01 ps.

Estimates
---------

The SRAMs have typical-only views in the kit, so every figure that rests on
them is an estimate. These are the following.

* Timing of paths to and from the SRAMs, which carries a 10% derate. Where
  the block's worst hold path at FF ends at an SRAM pin, the block's hold
  margin is an estimate too.
* The power of section 9 and the IR drop of section 3.2.
* The SRAM areas of the GDS, which are empty, so DRC and LVS took the SRAMs as
  their LEF pins alone.

Open items
==========

Each grade is signed off under its own configuration, and the project's own
checks run on the same build, the scan shift through all 12 chains, the
reset four-state check on the RTL, the layout check of SLVT share, utilization,
keep-out and channel, and the accumulator loop's setup slack at SS. The
view checks and the SDC checks of section 10 ran when the views were
written. The verdicts and the checks' results of each grade follow. A check
that did not apply gives its reason in the sign-off report.

.. include:: integration_figures.rst
   :start-after: .. verdicts begins
   :end-before: .. verdicts ends

The sign-off's worst slacks of each grade follow.

.. include:: integration_figures.rst
   :start-after: .. signoff_slacks begins
   :end-before: .. signoff_slacks ends

The sign-off also holds every ``clk_core`` port register to the port skew
limit of section 5.1 and every pin to the 320 ps slew limit. The DRC deck
and LVS run in the sign-off of each grade, within the limits that the items
below state.

The items below stand open. The first concerns the block's margin, and the
others rest on what the kit and the checks provide.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Hold at FF
     - The hold slack at FF of each grade stands in the sign-off slack
       table. Where its path ends at an SRAM pin, it rests on the SRAM's
       typical-only view. The ECO stage repairs once, before it routes, on
       an estimate for the nets it changes, and keeps the 5 ps that the flow
       asks of the final extraction.
   * - Liberty derates
     - The Liberty views carry neither the timing derates nor the clock
       uncertainty of the constraints. Their setup and hold arcs are
       therefore optimistic against the block's own sign-off by the derate
       on their paths inside the block (section 10.2).
   * - DRC sample
     - The DRC deck reads a sample of the die's windows, and the others are
       not checked.
   * - LVS without devices
     - The kit has no LVS deck. LVS traced the GDS's metal and vias to the
       cells' pins and extracted no device, and it took the SRAMs as their
       LEF pins alone.
   * - SRAM estimates
     - The SRAMs have typical-only views. Timing to and from them, the power
       of section 9 and the IR drop of section 3.2 rest on those views and on
       the specification's power estimates (section 10.3).

