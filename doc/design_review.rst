==========================================
Kinneret-LBT Design Review
==========================================

.. sectnum::

Method
======

The plan was read against the requirements alone, once for ordinary
operation, once for limits, errors and mode changes, and once for budgets.
Every row below states a failing case that can be shown, its severity, the fix
that the design carries or the reason for none, and the test or run that
covers it. Rows R1 to R10 come from the review of the plan. Rows R11 to R14
come from a second reading of the plan against the same requirements, and
rows from R15 on were found while the specification was written. Rows G1 to
G4 come from a reading of the plan for the 1200 MHz grade.

Findings
========

The findings and their coverage follow. A run named ``test=NAME`` is a run of
the testbench, the placed-design check is ``scripts/check_floorplan.tcl``, and
the layout check is ``scripts/check_layout.tcl``. The results of runs 05 and
06 come from their sign-off runs, in which every testbench run passed on the
RTL, on the synthesized netlist and on the routed netlist, and from the
project's own checks on their final views (records in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 26 15 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - R1
     - ``txout_tready`` low for one cycle while the output stage is loaded
       from a registered ready loses beat k and sends beat k+1 twice.
     - high
     - ``txout_tready`` drives only the load enable of the output registers,
       and a two-entry buffer lets the rest of the pipeline stall on a
       register. It is the one port without a register behind it, and the
       constraints give the reason.
     - ``test=txstall``
     - pass, runs 05 and 06

   * - R2
     - The first bin of a window is bin 0, which a normal map leaves
       unmapped, so no accumulator clears and the next window starts from the
       old totals.
     - high
     - On a window's first bin every accumulator takes zero as feedback,
       mapped or not.
     - ``test=workload``, ``test=commit``
     - pass, runs 05 and 06

   * - R3
     - After a core reset in mid-traffic the counters start on any sample, so
       frames mix antennas and a half-filled FFT stage never drains.
     - high
     - The input discards samples until ``sense_tuser``. A misplaced marker
       sets a sticky error, completes the open symbol with zeros and
       realigns.
     - ``test=reset_core``, ``test=framing``
     - pass, runs 05 and 06

   * - R4
     - After power-up or a core reset the pages are random or half written,
       and the first symbols leave with arbitrary gains on busy RB sets.
     - high
     - Gains are forced to zero from reset until the first swap, and the
       latched outcomes reset to not granted.
     - ``test=swap``, ``test=reset_core``
     - pass, runs 05 and 06

   * - R5
     - ``rst_core_n`` asserted between edges while ``sense_tvalid`` is high
       leaves a synchronously cleared ``sense_tready`` high to the next edge,
       so logic in reset accepts one beat.
     - high
     - The port handshake flip-flops are cleared asynchronously and kept off
       the scan chains.
     - ``test=reset_core``, ``test=reset_reg``, the four-state reset check
     - pass, runs 05 and 06

   * - R6
     - At ``TAPS`` 6 or 7 a contiguous grouping of past samples leaves E2
       and O2 holding nothing.
     - medium
     - The lanes are interleaved, group A holding past samples 1, 4 and 7,
       group B 2, 5 and 8, group C 3, 6 and 9.
     - structure check of the synthesized netlist, model comparison at the
       chosen ``TAPS``
     - pass, runs 05 and 06

   * - R7
     - A stall between the once-per-PRB page read and its use applies PRB
       k+1's gain to PRB k's last subcarrier, or loses it.
     - medium
     - Page read data is captured in the cycle it is valid, stalled or not,
       and held until its PRB reaches the multiplier.
     - ``test=txstall``
     - pass, runs 05 and 06

   * - R8
     - Pages A and B placed upright with pins east put page A's 75 pins
       against page B's obstructed edge, with no room for hold buffers.
     - high
     - The pages face a shared channel, A with pins east and B with pins
       west, and the TX datapath lies east of page B.
     - placed-design check (orientation and pin facing), detailed route
     - pass. Run 05 routed the pages' pins with no violation, and the
       placed-design check passed on run 06

   * - R9
     - A 256-cycle state sweep after reset stalls the sensing input for
       about 237 samples.
     - high
     - No sweep. Read data is forced to zero in the first symbol after
       alignment, when each entry is read exactly once.
     - ``test=reset_core``, ``FIGURE sense_stall_cycles`` of ``test=workload``
     - pass, 0 stall cycles, runs 05 and 06

   * - R10
     - A keep-out drawn at rounded coordinates covers 5.8% of the outline and
       leaves strips of the monitor's square open to cells and M1 to M4.
     - medium
     - The square is computed from the die by query and rounded outward to
       the row and track grid.
     - placed-design check (area, centre, no cell or M1 to M4 shape
       inside), layout check on the routed design
     - pass, runs 05 and 06

   * - R11
     - The first window after a core reset holds only the symbols after the
       alignment, from a filter in zero state, so a busy subband reads idle
       and its machine counts an idle window.
     - high
     - A window is flagged, and counts as busy in every subband, unless it
       began after a ``sense_tlast`` seen since the alignment and at least
       ``TAPS - 1`` symbols after it, and had no framing error.
     - ``test=framing``, ``test=reset_core``
     - pass, runs 05 and 06

   * - R12
     - If the mask takes the latest assessment as its outcome, a subband
       with backoff slots still to count is transmitted, and if it takes the
       state machine's outcome, a busy reading during the block's own burst
       zeroes the rest of the burst.
     - high
     - The mask's outcome is access granted. It is set when backoff ends,
       held through the occupancy whatever the assessments say, and cleared
       by a release command, the occupancy limit or a disable.
     - ``test=access``
     - pass, runs 05 and 06

   * - R13
     - After a core reset in mid-symbol the TX source continues, and the
       block counts from a subcarrier that is not the first, so every later
       PRB takes another PRB's gain. A missing ``txin_tlast`` takes the PRB
       index past 216.
     - high
     - Gains are zero until the first ``txin_tlast``, counting restarts
       after every ``txin_tlast``, and an early or missing one sets
       ``STATUS.tx_framing`` and forces zero gain up to the next.
     - ``test=txframing``, ``test=reset_core``
     - pass, runs 05 and 06

   * - R14
     - A map change in mid-window splits a busy signal's energy between two
       subbands, so both read idle, and a window can end with a partly
       written map. With immediate effect the result depends on the phase of
       the register clock.
     - high
     - The map, thresholds and access parameters are shadow registers. A
       commit loads them before the first bin of the next window, which uses
       them unchanged throughout.
     - ``test=commit``
     - pass, runs 05 and 06

   * - R15
     - The next window's first bin can follow the last bin in the very next
       cycle, while the ended window is still compared. A commit taken at
       that boundary would compare the ended window against the new
       thresholds.
     - medium
     - The thresholds and parameters of a window are held with its totals
       until its status beat is formed.
     - ``test=commit``
     - pass, runs 05 and 06

   * - R16
     - A register write to the shadow page in the cycle in which a swap takes
       effect would reach the macro that has just become active, which the
       TX side reads in that cycle through the same single port.
     - medium
     - A page access always goes to the macro that is not active in its own
       cycle. The interface datasheet gives the order.
     - ``test=swap``, a sweep of 16 page writes across a swapping boundary
     - pass, runs 05 and 06

   * - R17
     - A zero LFSR seed locks the backoff draw at zero forever.
     - low
     - A zero seed loads as ``16'h0001``.
     - ``test=access``
     - pass, runs 05 and 06

   * - G1
     - The outline is fixed, and the released netlist fills 53.8% of the
       core. A synthesis for 833 ps that grew the cells by 3.9% would start
       the grade at 55.1%, outside 54% ± 1, while the die area goal still
       passed on the unchanged die.
     - high
     - The 1200 MHz grade synthesizes to the released netlist and takes the
       released die as it stands. Setup comes from repair at placement, at
       the tree and after global route, whose first move is a Vt swap at
       equal footprint.
     - the placed-design check on the grade's netlist in CI, and each trial
       of run 16
     - 53.82% in every trial and in run 16

   * - G2
     - ``core_bound`` stays 941 ps in the shared constraints at an 833 ps
       clock, so the bounds of one core period on the register handshake
       and the reset release are 108 ps longer than one period.
     - medium
     - The constraints take ``clk_core`` and the three core bounds from
       ``CORE_PERIOD``, which the flow sets from the grade and each sign-off
       configuration passes to both modes.
     - the mode SDC check on each grade's six SDC views, seen to fail on a
       941 ps bound in the 1200 MHz grade's function mode view, and the
       sign-off exceptions check
     - pass, run 16, both grades

   * - G3
     - SLVT given first to the accumulator loop, which has about +229 ps at
       833 ps, spends leakage and hold slack at FF and recovers none of the
       62 ps.
     - medium
     - Repair swaps Vt in order of slack at 833 ps, which puts the new SLVT
       cells in the twiddle multipliers. The loop keeps the SLVT cells that
       synthesis gives it in both grades and gains none.
     - the grade's SLVT by unit and worst paths at SS in run 16's record
     - pass, run 16

   * - G4
     - Locking the grade's limits makes the lock check of release 1.2's
       commits fail, since they lack the file.
     - low
     - Release 1.2 stands on run 15 as recorded. From commit 75db862 both
       grades are signed off from each release commit.
     - the sign-off of both grades from one commit
     - open: run 16 signs off the 1062.5 MHz grade, and the 1200 MHz
       grade's routing check fails on two markers
