==========================================
Kinneret-LBT Specification
==========================================

.. sectnum::

Design
======

Kinneret-LBT senses the four 20 MHz subbands of one 80 MHz NR-U carrier and
masks the transmit spectrum by their outcomes. Eight antennas stream complex
samples into a 64-branch polyphase filter bank, a polyphase FIR followed by a
radix-2² 64-point FFT. Bin powers are summed per subband over a sensing window,
and four Cat-4 channel-access state machines turn each window's energies into a
status beat for the MAC scheduler. On the transmit side, each PRB of the stream
to the IFFT is scaled by a gain that the access outcomes of its own and its
neighbouring subband select.

The block is one flat level, ``kinneret_lbt``, hardened on ASAP7 with eight
SRAM macros. The SoC holds two instances, one per carrier. The top-level
parameter ``TAPS`` (taps per branch, 6 to 10) sets the size of the filter.

The RTL is frozen at commit 955a5b7, with ``TAPS`` at 6. That commit stores
the reserved bits of page entries as zero and loads each ``LFSR_SEED`` with
its own write pulse, because two bench tests showed the earlier RTL breaking
the interface datasheet's rules at the ports. A later change to the RTL needs
a reason from a report, a review finding or a failing test.

The main figures of the block follow.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Core clock ``clk_core``        941 ps or 833 ps, by grade (section 19)
Register clock ``clk_reg``     4.0 ns, asynchronous to the core
Sensing input                  8 antennas, 10-bit I and Q, one sample a cycle
Symbol                         512 samples (8 antenna blocks of 64)
Filter                         64 branches, ``TAPS`` taps, 12-bit coefficients
FFT                            64 points, 16-bit input, 19-bit output
Energy accumulators            4, 36 bits, saturating
Window latency                 at most 96 cycles (93 by design)
TX stream                      16-bit I and Q, 217 PRBs of 12 subcarriers
Memories                       6 × ``fakeram_256x64``, 2 × ``fakeram7_256x32``
=============================  ==========================================

Arithmetic conventions
----------------------

Every sample and coefficient is two's complement. Every narrowing of a value
rounds half up and then saturates to the narrower width. Rounding half up by
``k`` bits is ``(v + 2^(k-1)) >> k`` with an arithmetic shift, and saturation
to ``w`` signed bits clamps to ``-2^(w-1)`` and ``2^(w-1) - 1``. Flooring is
never used, because it biases bin 0. Where the range of a value proves that a
narrowing cannot overflow, the saturation is the identity and is not built;
each such case is named below with its bound. The reference model in
``model/`` computes every output of the block bit-exactly.

Clocks, resets and modes
========================

Clocks
------

The block has two clocks, asynchronous to each other. The SDC clock names
equal the port names.

===========  ======================  ===========  ===================================================
Clock        Function                Shift        Domain
===========  ======================  ===========  ===================================================
clk_core     0.941 ns, or 0.833 ns   10 ns        datapath, detection, TX mask, register bank, SRAMs
             in the 1200 MHz grade
clk_reg      4.0 ns                  10 ns        register port front end (``reg_port``)
===========  ======================  ===========  ===================================================

The only crossings are the register handshake (``reg_port`` to ``reg_bridge``
and back, two-flop synchronizers on the request and acknowledge levels) and the
two reset releases.

Resets
------

Each domain has an active-low reset input, ``rst_core_n`` and ``rst_reg_n``.
Each is asserted asynchronously and released through a two-flop reset
synchronizer in its own domain. ASAP7 has no scan flip-flop with an
asynchronous reset, so ordinary control registers are reset synchronously from
the synchronized reset, and datapath registers have no reset.

The handshake flip-flops that drive ports (``sense_tready``, ``txin_tready``,
``txout_tvalid``, ``status_valid``, ``reg_ack``) are cleared asynchronously by
their domain's reset. No transfer can therefore complete at the first edge
after a reset is asserted. These flip-flops, the synchronizers and the reset
synchronizers are not on scan chains.

A core reset alone does the following.

* ``sense_tready`` and ``txin_tready`` fall at once and rise at the third
  rising edge of ``clk_core`` after ``rst_core_n`` rises, so the first beat
  is taken at the fourth.
* The sensing input is unaligned and discards samples until one with
  ``sense_tuser`` (section 3).
* Pipeline valid bits, the window qualification, the accumulators' first-bin
  state, the channel-access machines (all ``OFF``), the LFSRs, the register
  bank and both page-swap states return to their reset values.
* TX gains are forced to zero until a page has been swapped in and the TX
  stream has been realigned on ``txin_tlast`` (section 9).
* A register request that is waiting in ``reg_port`` is served once the core
  is out of reset. ``reg_ack`` never rises while the core is in reset.

A register-domain reset alone returns ``reg_port`` to idle and drops its
request level. The core side sees the request fall and returns to idle. A core
access that was already started completes inside the core, and its
acknowledge is discarded. The core keeps running throughout.

Modes
-----

The block has two modes. In ``func`` both clocks run at their function
periods, and ``scan_en`` and ``test_mode`` are 0. In ``shift`` both clocks run
at 10 ns, ``scan_en`` and ``test_mode`` are 1, and the 12 scan chains shift.
Clock gates pass the clock while ``scan_en`` or ``test_mode`` is high.

Sensing input
=============

The sensing input (``sense_input``) is an AXI4-Stream slave with a two-entry
skid buffer, so ``sense_tready`` is a register. Each beat carries one complex
sample, I in ``sense_tdata[9:0]`` and Q in ``sense_tdata[25:16]``. The other
bits are ignored.

A symbol is 512 samples in antenna-major order. Sample ``s`` of a symbol
(0 to 511) belongs to antenna ``s / 64`` and branch ``s mod 64``.
``sense_tuser`` marks sample 0 of a symbol, and ``sense_tlast`` marks sample
511 of the last symbol of a sensing window. A window is a whole number of
symbols.

Alignment
---------

After a core reset the input is unaligned. It accepts and discards every
sample until one arrives with ``sense_tuser`` high. That sample is sample 0,
and counting starts from it. This event is called alignment.

The markers are then checked against the count, with these outcomes.

=====================================  ===============================================================
Event                                  Outcome
=====================================  ===============================================================
``tuser`` at count 0                   normal
``tuser`` missing at count 0           framing error. Counting continues unchanged.
``tuser`` at count ``s`` ≠ 0           framing error. The open symbol is completed with zero samples
                                       at counts ``s`` to 511, one a cycle, while offered samples
                                       wait in the skid buffer. The marked sample is then accepted as count 0 of a new symbol, and
                                       this is a new alignment.
``tlast`` at count 511                 window end
``tlast`` at count ``s`` ≠ 511         framing error. The marked sample is accepted at count ``s``,
                                       the symbol is completed with zero samples at counts ``s+1`` to
                                       511, one a cycle, while offered samples wait in the skid
                                       buffer, and the window ends on the last zero sample.
``tlast`` missing at the window end    not detectable. The window goes on to the next ``tlast``.
=====================================  ===============================================================

A misplaced ``tuser`` does not end the window, which runs on to the next
``tlast``. A window ended by a misplaced ``tlast`` counts as a seen ``tlast``
for the qualification below, and zero-filled symbols count towards the
``TAPS - 1`` symbols of warm-up.

A sample that carries both markers at a count other than 0 is handled as a
misplaced ``tuser`` first. After the realignment it sits at count 0, where its
``tlast`` is misplaced too. A framing error sets the sticky bit
``STATUS.sense_framing`` and flags the window in which it occurs.

Zero samples are inserted only after a framing error. In normal operation
``sense_tready`` is low only during a core reset.

Window qualification
--------------------

A window is clean only when all of these hold, and is flagged otherwise.

* No framing error occurred in it.
* It began after a ``sense_tlast`` that was seen since the last alignment, so
  the first window after an alignment is always flagged.
* Its first symbol is at least ``TAPS - 1`` symbols after the alignment
  symbol, so that every filter state word holds real samples.

A flagged window counts as busy in every subband (section 7) and is marked in
its status beat. Its energies are still computed and reported.

Polyphase filter
================

Function
--------

For antenna ``a``, branch ``b`` and symbol ``m``, let ``x[m]`` be the sample
(I and Q alike). The filter output is

``S = Σ_{k=0}^{TAPS-1} c[k·64 + b] · x[m - k]``

computed separately for I and Q, where ``x[m - k]`` is the sample of the same
antenna and branch ``k`` symbols earlier. Samples from before the current
alignment symbol are taken as zero. The output is ``y = sat16((S + 16) >> 5)``.

A product is 22 bits and the sum at most 26 bits. Saturation is reachable: a
full-scale sample pattern (+511 and -512) that matches the coefficient signs
gives about 47,800 before saturation at ``TAPS`` = 6 and about 58,600 at
``TAPS`` = 10, and the figure rises with ``TAPS``.

Prototype and coefficients
--------------------------

The prototype has ``N = 64 · TAPS`` coefficients, a sinc with one zero
crossing per 64 coefficients under a Hamming window.

* ``w[n] = 0.54 - 0.46 · cos(2πn / (N - 1))``
* ``h[n] = w[n] · sinc((n - (N - 1)/2) / 64)``, with ``sinc(t) = sin(πt)/(πt)``
* ``c[n] = sat12(floor(2048 · h[n] + 0.5))``

The coefficients are computed in double precision by
``model/generate_roms.py``. It writes ``rtl/pfb_coefficient_rom.v`` for every
``TAPS`` from 6 to 10, and the RTL selects the table by parameter. The largest
coefficient rounds to 2048 and saturates to 2047.

State memories
--------------

The past samples ``x[m-1]`` to ``x[m-TAPS+1]`` of each antenna and branch are
held in six ``fakeram_256x64`` macros. Even branches use bank E (E0, E1, E2)
and odd branches bank O (O0, O1, O2), at address ``{antenna[2:0], branch[5:1]}``.
Each 64-bit word holds three 20-bit lanes, lane ``j`` in bits
``20j+19 : 20j`` as ``{Q[9:0], I[9:0]}``. Bits 63 to 60 are written as zero.

The lanes are interleaved so that every macro holds state at every ``TAPS``
from 6 to 10.

=========  ========  ==============================
Group      Macros    Past samples in lanes 0, 1, 2
=========  ========  ==============================
A          E0, O0    1, 4, 7
B          E1, O1    2, 5, 8
C          E2, O2    3, 6, 9
=========  ========  ==============================

Lanes that hold a past sample at or beyond ``TAPS`` are written as zero.

A sample reads its branch's bank and writes the shifted state back to it
(new past sample 1 is the current sample, new past sample ``k`` is old
``k - 1``). Consecutive samples alternate between banks, so each bank is read
at most every other cycle. A write-back waits in a one-entry register per bank
for the next cycle without a read of that bank. An entry is read again only
512 samples later, so no bypass is needed.

In the first symbol after each alignment every entry is read exactly once, and
the read data is forced to zero in place of a memory sweep. The filter thus
starts from zero state after every reset or realignment, with no stall.

FFT
===

Algorithm
---------

The FFT (``fft64``) takes each antenna block of 64 filter outputs as one frame,
input index ``n`` equal to the branch. It is a radix-2² decimation-in-frequency
transform in three stage pairs. Pair ``p`` (1 to 3) works on sub-blocks of
length ``L = 64, 16, 4``, with input width ``w = 15 + p`` bits.

1. Butterfly I, over each sub-block, for ``n < L/2``:
   ``u[n] = x[n] + x[n + L/2]`` and ``u[n + L/2] = x[n] - x[n + L/2]``.
   Exact, ``w + 1`` bits.
2. Butterfly II, for ``n < L/4``, in the first half:
   ``v[n] = u[n] + u[n + L/4]`` and ``v[n + L/4] = u[n] - u[n + L/4]``.
   In the second half the last quarter is first multiplied by ``-j``
   (``-j·(r + ji) = i - jr``, exact):
   ``v[L/2 + n] = u[L/2 + n] + (-j)·u[3L/4 + n]`` and
   ``v[3L/4 + n] = u[L/2 + n] - (-j)·u[3L/4 + n]``. Exact, ``w + 2`` bits.
3. Scaling by one bit, rounded half up: ``(v + 1) >> 1``, ``w + 1`` bits.
   The sums and differences lie in ``[-2^(w+1), 2^(w+1) - 2]``, so the result
   lies in ``[-2^w, 2^w - 1]`` and cannot overflow.
4. Twiddle, after pairs 1 and 2 only. Element ``n`` (0 to ``L/4 - 1``) of
   quarter ``q`` is multiplied by ``W64^(t)`` with ``t = n · r(q) · 64/L`` and
   ``r(0..3) = 0, 2, 1, 3``. The product is rounded half up by 14 bits and
   saturated to ``w + 1`` bits, the width of its input. Saturation is
   reachable, because a rotation can raise one component by up to √2.

The twiddle ``W64^(t) = wr + j·wi`` has ``wr = floor(16384 · cos(2πt/64) + 0.5)``
and ``wi = floor(-16384 · sin(2πt/64) + 0.5)``, 16-bit signed, written by
``model/generate_roms.py`` to ``rtl/fft_twiddle_rom.v``. The complex product is
``(a + jb)(wr + j·wi) = (a·wr - b·wi) + j(a·wi + b·wr)``, each part formed
exactly and then rounded. ``W64^0 = 16384`` passes a value through unchanged.

The widths are 16 bits in, 17 after pair 1 and its twiddle, 18 after pair 2
and its twiddle, and 19 bits out. Output position ``p`` carries bin
``k = bitreverse6(p)``, so bins leave in bit-reversed order, each with its
natural index.

Draining delay lines
--------------------

The FFT is a single-path delay feedback pipeline with butterfly delays of 32,
16, 8, 4, 2 and 1. Its input has gaps (92.5% load, or none at the end of a
stream), and a window's result must leave within the latency bound. Each
delay line is therefore a FIFO of its delay's depth that empties its stored
differences at one word a cycle whether or not input arrives. A butterfly
reads its FIFO and its input together only in the second half of its period,
and by then the first half's differences have left, so the depth suffices.
Each stage passes a valid flag with its words, and the order of words is that
of a stalled single-path delay feedback pipeline.

Pipeline
--------

The FFT's last output leaves 63 + 14 cycles after its last input, where 63 is
the sum of the delays and 14 the registers along the path.

===========================  =======
Step                         Cycles
===========================  =======
Input register               1
Pair 1, butterfly I          1
Pair 1, butterfly II, scale  1
Twiddle 1                    3
Pair 2, butterfly I          1
Pair 2, butterfly II, scale  1
Twiddle 2                    3
Pair 3, butterfly I          1
Pair 3, butterfly II, scale  1
Output register, bin index   1
Total                        14
===========================  =======

Detection
=========

Bin power
---------

``bin_power`` computes ``P = (I² + Q² + 32) >> 6`` from the 19-bit bin, in
three cycles. ``I² + Q²`` is at most ``2^37``, so ``P`` is at most ``2^31`` and
fits 32 bits without saturation.

Subband energy
--------------

``subband_energy`` maps each bin's natural index through the active map to
subband 0 to 3 or to none, and adds ``P`` to that subband's 36-bit accumulator,
saturating at ``2^36 - 1``. The select, add, saturate and clear close in one
cycle and are neither split nor retimed. The accumulator registers are named
``energy_accumulator`` and keep that name through synthesis.

On the first bin of every window all four accumulators take zero as their
feedback operand, whether or not that bin is mapped. On the window's last bin
(tagged) the four totals, the window's flags and a saturation flag (any
accumulator saturated in the window) pass to channel access. An accumulator
counts as saturated when the exact sum of an add exceeds ``2^36 - 1``.

The map, thresholds and access parameters are written into shadow registers
and take effect by a commit (``COMMIT``). A commit takes effect at the first
window that begins after the commit write reaches the core. That window uses
the new map, thresholds and parameters from its first bin to its status beat,
and every later window too. A window in progress is never changed. A commit
written while another is pending merges with it, and the load takes the
shadow contents of that moment.

Channel access
==============

Clear-channel assessment
------------------------

At each window end, subband ``s`` is busy when the window is flagged or when
``energy[35:4] ≥ THRESHOLD_s``. The reset value of every threshold is 0, so an
unconfigured block reads every subband busy.

State machines
--------------

Each subband has a Cat-4 state machine that advances only at window ends.
Window ends, not time slots, are the unit of defer and backoff.

=========  =====  ==========================================================
State      Code   Meaning
=========  =====  ==========================================================
OFF        0      access not requested (reset state)
DEFER      1      counting consecutive idle windows
BACKOFF    2      counting down the backoff counter ``N`` on idle windows
GRANTED    3      access granted, the subband may transmit
=========  =====  ==========================================================

The access parameters are ``cw_min`` and ``cw_max`` (exponents ``e``, the
contention window being ``2^min(e,10) - 1``), ``defer_windows`` ``d`` (a value
of 0 acts as 1) and ``mcot_windows`` (0 means no limit). Each subband keeps its
contention window ``CW``, backoff counter ``N`` (10 bits), defer count and
occupancy count.

At each window end, each subband applies the first rule that matches.

1. A pending ``disable`` sets ``OFF`` and ``CW = 2^cw_min - 1``.
2. In ``OFF``, a pending ``enable`` sets ``DEFER`` with defer count 0 and
   draws ``N``. This window's assessment is not used.
3. In ``GRANTED``, a pending ``release_success`` sets ``CW = 2^cw_min - 1``,
   and a pending ``release_failure`` sets ``CW = min(2·CW + 1, 2^cw_max - 1)``.
   Either, or an occupancy count of at least ``mcot_windows`` (after it is
   incremented at this window end), leaves ``GRANTED`` for ``DEFER`` with
   defer count 0 and a new draw of ``N`` from the updated ``CW``. Otherwise
   the occupancy count is incremented and the state is held. The assessment
   is ignored in ``GRANTED``.
4. In ``DEFER``, a busy window clears the defer count. An idle one increments
   it, and once it is at least ``d`` the machine enters ``GRANTED`` if ``N = 0``
   and ``BACKOFF`` otherwise.
5. In ``BACKOFF``, a busy window returns to ``DEFER`` with defer count 0 and
   ``N`` held. An idle one decrements ``N``, and the machine enters
   ``GRANTED`` when ``N`` reaches 0.

A rule changes only the fields that it names, so a ``disable`` keeps ``N``,
the defer count and the occupancy count. Entering ``GRANTED`` clears the
occupancy count. The defer count stops at
15 and the occupancy count at 255. If both releases are pending,
``release_success`` wins. ``CW`` resets to ``2^cw_min - 1`` of the reset
parameters (15), and ``enable`` leaves it unchanged. Commands are pulses written
to ``ACCESS_COMMAND`` and held pending until the next window end, where they
are cleared whether or not they applied. A pending ``disable`` discards a
pending ``enable``.

Granted is the outcome that gates transmission. It is set only when backoff
ends, held through the occupancy whatever the assessments say, and cleared by
a release command, by the occupancy limit or by ``disable``.

Backoff draw
------------

Each subband has a 16-bit Galois LFSR, stepped as
``lfsr = (lfsr >> 1) ^ (lfsr[0] ? 16'hB400 : 0)``. A draw is
``N = lfsr[9:0] & CW``, from the value before this window end's step. Every
LFSR steps once at every window end. A seed written to ``LFSR_SEED`` is then
loaded, at the first window end after the write, in place of the step: subband
``s`` loads ``seed ^ (s · 16'h1111)``, and a zero result loads as ``16'h0001``.
The reset value is the load of seed ``16'hACE1``.

Status output
=============

``status_output`` emits one beat per window on ``status_valid`` and
``status_data``. The port is valid-only and cannot be held off. The fields of
the beat follow.

=========  ===================================================================
Bits       Field
=========  ===================================================================
3:0        ``busy``, the assessment of each subband for this window
7:4        ``granted``, after this window's update
15:8       ``state``, two bits per subband, subband 0 in bits 9:8
16         ``flagged``, the window is not clean (section 3.2)
17         ``framing``, a framing error occurred in this window
18         ``saturated``, an accumulator saturated in this window
23:19      ``sequence``, window count modulo 32, 0 for the first after reset
63:24      ``backoff``, ``N`` of each subband, 10 bits each, subband 0 in 33:24
=========  ===================================================================

The same window's four totals are latched into ``ENERGY`` registers in the
cycle of the beat.

Transmit mask
=============

Stream and alignment
--------------------

``tx_mask`` takes the stream to the IFFT, one subcarrier per beat, I in
``txin_tdata[15:0]`` and Q in ``txin_tdata[31:16]``. A symbol has 2,604
subcarriers (217 PRBs of 12), and ``txin_tlast`` marks the last. Subcarrier
``i`` belongs to PRB ``i / 12``. ``txout`` carries the scaled beat with
``txout_tlast`` copied.

After a core reset the stream is unaligned and every gain is forced to zero.
The first ``txin_tlast`` aligns it, and counting starts at the next beat, which
is a symbol boundary. While aligned, every ``txin_tlast`` at subcarrier 2,603
ends a symbol, and the next beat is a symbol boundary.

A ``txin_tlast`` before subcarrier 2,603, or none at 2,603, sets
``STATUS.tx_framing`` and forces zero gain from that beat. An early
``txin_tlast`` is not trusted as a boundary, so the stream becomes unaligned
and stays at zero gain up to and including the next ``txin_tlast``, which
aligns it again. A missing one leaves zero gain on every beat up to and
including the next ``txin_tlast``, which aligns the stream. While the count
runs past 2,603 the PRB index holds at 216.

Gains
-----

The active page holds one 32-bit entry per PRB.

=========  ==============================================================
Bits       Field
=========  ==============================================================
11:0       ``gain_clear``, unsigned, 2048 = 1.0
23:12      ``gain_edge``, unsigned, 2048 = 1.0
25:24      ``own``, the PRB's subband
27:26      ``neighbour``, the subband next to the PRB's guard band
31:28      reserved, ignored
=========  ==============================================================

At the first subcarrier of each symbol the four granted bits are latched. The
gain of a PRB is 0 if its own subband is not granted, ``gain_edge`` if its own
is granted and its neighbour is not, and ``gain_clear`` otherwise (a PRB with
``neighbour = own`` never takes ``gain_edge``). The output is
``sat16((v · gain + 1024) >> 11)`` for I and Q alike. Gains are forced to zero
from a core reset until the first page swap, and while the stream is unaligned
or after a TX framing error as above.

Pages and swaps
---------------

Pages A and B each sit in one ``fakeram7_256x32`` macro, at the PRB index.
One is active and the other is the shadow page, which the register port alone
reaches. A write to ``SWAP`` sets a pending swap, which takes effect at the
next symbol boundary (the first subcarrier of a symbol). Page entries are
undefined after power-up.

The active page is read once per PRB, at its first subcarrier. The read data
is captured in the cycle it is valid, whether or not the pipeline is stalled,
and held until its PRB reaches the multiplier.

Backpressure
------------

``txout_tready`` may be low in any cycle. It drives only the load enable of
the output registers. A two-entry output buffer lets the rest of the TX
pipeline stall on a registered signal, so no beat is lost or repeated.

Register port
=============

``reg_port`` in ``clk_reg`` captures a request and passes it to ``reg_bridge``
in ``clk_core`` by a four-phase level handshake. The request level and the
returned acknowledge each cross through a two-flop synchronizer. Address,
write data and read data are held stable by the handshake. A new request
starts only once the returned acknowledge is low. The register map and the
port protocol are given in the interface datasheet.

The acknowledge synchronizer in ``clk_reg`` is also cleared by
``rst_core_n``. A core reset that lands while an acknowledge is crossing
would otherwise let that acknowledge reach ``reg_ack`` during the reset, with
read data that the reset has already cleared. The raw reset reaches only that
synchronizer, whose input is low once the core is in reset, so its release
needs no synchronizer of its own.

Latency
=======

Window latency counts from the cycle in which a window's last sample is
accepted at the port to the cycle in which ``status_valid`` carries its beat.
A window ended by a misplaced ``sense_tlast`` at count ``s`` ends on an
inserted zero sample, which is never accepted at the port, so its latency
counts from the cycle of its last zero sample, ``511 - s`` cycles after the
marked sample. The bound is 96 cycles. The units' shares follow.

=====================  ======  =======================================================
Unit                   Cycles  Work
=====================  ======  =======================================================
sense_input            2       port register, skid buffer, alignment, counters, window tag
pfb_fir                7       state read, coefficients, multipliers, adder tree, rounding
fft64                  77      63 cycles of delay-line drain and 14 registers
bin_power              3       squares and rounding
subband_energy         1       map, accumulate, saturate
channel_access         2       threshold compare, state update
status_output          1       status beat register
Total                  93
=====================  ======  =======================================================

The 3 cycles of margin are kept for the final layout. No unit may add a
stage without taking it from another.

Memories and their schedule
===========================

The eight macros are the kit's, with typical-only timing views. Timing
figures that rest on them are estimates.

=================  =====  =============================================  ====================
Macro              Count  Use                                            Address
=================  =====  =============================================  ====================
fakeram_256x64     6      filter state, banks E0 to E2 and O0 to O2      {antenna, branch[5:1]}
fakeram7_256x32    2      TX mask pages A and B, 217 entries each        PRB index
=================  =====  =============================================  ====================

A state bank is read on every sample of its branch parity, so at full rate
each bank sees a read every other cycle and a write-back in the cycle between.
A page macro is read once per PRB (one cycle in twelve) while active, and
written or read from the register port only while it is the shadow page.

Size
====

``TAPS`` is set from the cell count of the full design. Each tap adds two
10 × 12 multipliers, a coefficient column and adders, about 1,750 cells. The
counts of the runs that set it follow.

=====  ============  ============  ===============================================
TAPS   Synthesized   Placed        Run
=====  ============  ============  ===============================================
8      62,897        64,646        runs 01 and 02
6      59,396        60,799        run 03, the chosen value
=====  ============  ============  ===============================================

``TAPS = 6`` comes nearest to the 50,000 placed cells of the estimate, and
the design is larger than the estimate at every ``TAPS``. The FFT
(37,600 cells, of which about 9,000 in each twiddle multiplier) and the
detection chain (10,700) are the main excess over the plan's 19,000 and
5,000. The ``cells`` limit of 100,000 is not approached.

Floorplan
=========

Outline
-------

The outline is the die, a rectangle of width 1.5 times its height, sized so
that the synthesized cells and the macros fill 54% of the core. The core is
inset by 1.08 µm on every side. At ``TAPS = 6`` the cells take 7,725 µm² and
the macros 4,916 µm², which gives a die of 190.404 × 126.900 µm (24,162 µm²)
and a starting utilization of 53.8%.

Keep-out
--------

The thermal and process monitor's keep-out is a square of 6% of the die,
centred at 60% of the width and 45% of the height. Its side of 38.1 µm and
its centre are computed from the die by query, and its edges are rounded
outward to the placement grid, to x 95.148 to 133.380 µm and y 37.935 to
76.275 µm (6.07% of the die). It is a hard placement blockage and an M1 to M4
routing obstruction. The rows, and with them the M1 and M2 rails, end at its
edge. M5 to M7 signals and the M5 and higher straps may cross it.

Channel to the monitor
----------------------

The SoC reaches the monitor's pins through a channel that the block leaves
free on M6, from inside the square to the east edge. The east edge carries
no pin below the TX output, which starts at 65% of the height, so the
channel meets no interface. The south edge is nearer, about 38 µm from the
square against about 57 µm, but it holds ``clk_core`` at x 93 to 97 µm
under the square, the clock root above it and the scan pins, and a channel
there would cut the FFT's south band across its data flow. M6 is the one
horizontal layer between M5 and M7, so the channel runs on it. The block's
M5 and M7 wires pass under and over it, and M6 used 8.4% of its
global-route capacity before the channel existed (run 11).

The channel fills the gap between the two M6 strap pairs nearest the
square's centre line, less 136 nm on each side (the wide-metal spacing of
72 nm and one track), because pdngen cuts back a strap that touches an
obstruction's spacing halo. No strap therefore enters it. It holds 69 M6
tracks at 64 nm. The SoC needs 32 of them for signals, and 6 for a ``VDD``
and ``VSS`` pair of 120 nm wires, as wide as the block's M5 straps, with
their spacing, which leaves 31 tracks spare.

Inside the square an access area between two M5 strap pairs is open on M5
and M6 and on the cuts V4 and V5, so that the SoC's wires drop from the
channel onto the monitor's M4 pins. The monitor's pins must lie under it.
The monitor takes its supply through the channel from the SoC's grid, not
from a via landing on the block's straps, so that its current stays out of
the block's IR drop budget and its supply stays apart from the block's
switching noise.

The floorplan draws an M6 obstruction over the channel and an M5 one over
the access area, computed by query from the keep-out and from the strap
figures of the power grid stage. The figures follow.

=============================  ===============================================
Item                           Value
=============================  ===============================================
Channel, M6                    x 125.952 to 190.404 µm, y 56.257 to 60.713 µm
Access area, V4, M5, V5, M6    x 125.952 to 130.800 µm, y 56.257 to 60.713 µm
East edge stretch              y 56.257 to 60.713 µm at x 190.404 µm
M6 tracks                      69 at 64 nm
M5 tracks in the access area   101 at 48 nm
=============================  ===============================================

Macros and data flow
--------------------

The data flow runs west to east around the keep-out. The six state banks
stand in three columns of an even bank above an odd one, on the west side.
The banks of a column stand 0.288 µm apart, one row rounded up to the M4
track grid. The lowest read pin of a bank lies 48 nm above its edge, and
M4's wide-metal rule asks 72 nm from a wide shape, so banks that abut break
it against the obstruction of the bank below (run 05).
Column A (E0, O0) is mirrored so that its pins face east into a channel that
it shares with column B (E1, O1), whose pins face west. Column C (E2, O2)
stands back to back with column B and faces east into the filter's output
channel. The channels are 18 µm wide or 10% of the die width, whichever is
more, so that no row beside a macro is shorter than the 14 µm that keeps its
taps, and each pin has room for its hold buffers.

The two page macros stand upright against the north edge above the
keep-out. Page A is mirrored with its pins east and page B keeps its pins
west, so both face the channel that holds the page logic, and the TX datapath
lies east of page B.

Pins
----

Each interface sits on one edge, as the interface datasheet gives.

==========================  ======  =============================================
Interface                   Edge    Place
==========================  ======  =============================================
sense_*                     west    below the state banks
reg_*, clk_reg, rst_reg_n   west    above the state banks
status_*                    north   west of page A, above the detection logic
txin_*                      north   east of page A
txout_*                     east    65% to 97% of the height
clk_core, rst_core_n, test  south   centre, scan ports to either side
==========================  ======  =============================================

Clocking
========

``clk_core`` reaches every core register and the eight SRAM clock pins
through one tree, and ``clk_reg`` reaches ``reg_port`` through its own.
Flip-flops and clock buffers are LVT. Port budgets count from each clock's
mean arrival at its registers, so the constraints are read again once the
tree is built. The placed-design timing in this datasheet uses ideal clocks
with 28 ps of setup uncertainty and 5% derates on cells and nets, and 10% on
the macros.

Both trees use LVT ``BUFx12`` buffers. The eight SRAM clock pins are taken
off ``clk_core`` while the tree is built and then joined to the tree, so that
one tree clocks both. Each SRAM has a ``BUFx12`` of its own beside its clock
pin, fed from the net that drives the earliest leaf whose buffer lies within
15 µm of the pin. It is then clocked one lightly loaded buffer after that
net, ahead of the leaf's own flip-flops. Its inputs hold for 50 ps, and the
flops that write it reach it through one inverter, so every bit of an SRAM
clocked after those flops needs hold buffers. The tree is built without the
tree builder's obstruction-aware mode. In that mode the branch points that
fall in the keep-out were moved to its edge, up to 80 µm from their loads,
and the north-east quarter was clocked about 90 ps late at the tree stage
(run 09).

Hold is repaired at FF on top of the constraints' 8 ps of hold uncertainty
and 5% derates, to a margin of 10 ps after the tree and of 12 ps after
global route, where the clock nets have their routes. The ECO stage repairs
to 10 ps on its estimate against the routed extraction, and the flow keeps
at least 5 ps on the final extraction. The table below gives the tree of
run 19 in each grade, with the hold buffers that each stage added and the
clock figures that sign-off reads on the final extraction.

=====================================  ==================  ==================
Figure                                 1062.5 MHz grade    1200 MHz grade
=====================================  ==================  ==================
Hold buffers, tree stage               1,599               1,466
Hold buffers, global route             171                 126
Hold buffers, ECO stage                20                  23
``clk_core`` mean arrival, SS and FF   273.2 and 160.7 ps  272.6 and 160.0 ps
``clk_reg`` mean arrival, SS           89.0 ps             88.5 ps
Clock skew over registers              50.0 ps             57.7 ps
Clock slew at TT, largest              21.1 ps             21.5 ps
Port registers from the mean, SS       17.7 ps             18.3 ps
=====================================  ==================  ==================

The period of 941 ps leaves about 850 ps for logic at SS once the 28 ps of
uncertainty, the flip-flop's setup and clock-to-output times and 5% of
derate on the data path and on a tree of about 300 ps are taken off, and
the 1200 MHz grade's 833 ps leaves about 742 ps. The
filter's multipliers take two stages, the twiddle multipliers three, the
squares of the bin power two, and the accumulator loop one, as the pipeline
tables give. SLVT is kept below 25% of the cells at placement, so that the
35% cap holds after repair, and goes first to the accumulator loop and the
twiddle multipliers. RVT is allowed but is as large as LVT and only slower,
so synthesis maps to LVT and SLVT and leaves RVT to power recovery.

Eighteen clock gates (``ICGx1``) gate wide register groups that load rarely,
such as the shadow and active register copies and the TX datapath. Each
passes the clock while ``scan_en`` or ``test_mode`` is high.

Power grid
==========

The rails are on M1 and M2 along the rows. M5 straps (vertical, 5.4 µm
pitch) and M6 straps (horizontal, 5.4 µm pitch) join them to a top grid of M8
(horizontal) and M9 (vertical) straps of 1.6 µm at a 16.2 µm pitch. The M9
straps are the block's supply pins. The state banks draw 21 mW of the block's
estimated 55 mW, so their M4 supply pins are strapped on M5 at half the core
pitch (2.7 µm). The page macros are strapped at the core pitch. M7 carries
signals only, apart from the landing pads of the via stacks between M6 and
M9. Each stack has three columns of cuts, so that its M7 pad is 0.516 µm
across, within the deck's 640 nm limit on an M7 shape's width. Pads as wide
as the M9 straps broke that limit in run 06 (145 markers). The static drop
must stay within 3% of the supply on VDD and on VSS, and run 11 reads 0.91%
with the grid fed over the M9 pins.

No strap enters the monitor's channel or its access area. The M6 straps
run on either side of the channel, and eleven M5 strap pairs cross under it
east of the access area on M5, which the channel leaves to the block. The grid
stage fails if a supply shape lands on M6 in the channel or on M5 or M6 in
the access area.

Routing and final views
=======================

Signals are routed on M2 to M7. Global route keeps clock nets on M4 to M7,
and the detailed router reaches their pins through M1 to M3. Fill and decap
cells go in ahead of the detailed router, so that it routes round them and
no cell is added next to a finished wire. The kit's technology LEF has no antenna
rules, so the antenna check finds nothing and no diode is added.

Placement repair keeps a margin of 20% of the slew and capacitance limits,
and the global-route stage repairs slew, capacitance and hold again on the
routed estimate. Each port that switches gets a buffer beside its pin, the
scan ports once the chains are stitched, and ``scan_en`` and ``test_mode``,
which the constraints hold by case analysis, by their own insertion.

An ECO stage on the routed database is written for late repairs: port
buffers, hold to 10 ps at FF against the routed extraction, and narrower
via arrays on M7. Its repair times the new buffers' nets with estimated
wires, which misjudged a neighbouring endpoint by 4.8 ps in run 14, so it
repairs to 5 ps more than the flow keeps. The stage extracts the routed
database for its timing, and then routes every net again along its guide on
the router's own schedule, as the detailed route stage does. It counts the
signal nets left without a wire. Its incremental mode, selectable with
``ECO_ROUTING=incremental``, keeps the untouched wires instead. Extraction
rewrites the wires in a form that the router reads back with shorts and
area markers, so that mode holds each wire aside and puts it back before the
router runs, and it routes again every kept net with a wire on M1 to M3
within 0.5 µm and one row of a new cell (run 13). That mode stopped at a pin
without an access point (DRT-1231) on a net that no edit had touched in run
18, and its marker passes, which move no wire that has lost its guide,
left M3 spacing markers in runs 16 and 19. The final views are written from the stage's
database. Every class of run 06 was still fixed at the stage that caused it,
and the stage adds only the hold margin and any late repair.

The final stage writes the database, the DEF, the netlist without fill, decap
and tap cells, an abstract LEF, the SDC and the SPEF from the kit's extraction
rules, which serve both corners. The hand-off views come after it, among them
Liberty at SS, TT and FF, each written in a session that loads only its own
corner and without the driving cell and loads of the block's constraints.
The GDS is streamed from the DEF with the platform's layer map, and the
SRAMs, which have no layout in the kit, stay empty in it.

Test
====

Scan has 12 chains, shifted at 100 MHz. Flip-flops become scan flip-flops
(``SDFH``) after the floorplan, and the chains are stitched by location after
global placement, which fixes the flops of each chain. Once the clock tree is
built, each chain is ordered again by the clock leaf of its flops, so that a
link joins two flops of one leaf wherever it can. The leaves follow the
placement's order, and within each run of up to four leaves whose centres
lie within 12 µm the latest clocked leaf comes first, so that a link between
two leaves mostly runs toward an earlier capture clock. A link is a direct
wire from one flop's output to the next one's scan input, so a capture clock
later than the launch would need hold buffers. Chain 11 holds the 129 flip-flops of ``clk_reg``, and
chains 0 to 10 hold the 7,443 of ``clk_core`` at 676 or 677 each. The
synchronizers, the reset synchronizers and the asynchronously cleared
handshake flip-flops (14 in all) are not on chains. ASAP7's scan flip-flops
have only an inverted output, so each chain inverts at every stage.

Grades
======

The block is built in two grades from the same RTL and top module. The
1200 MHz grade serves the SoC's faster part and is a drop-in for the
1062.5 MHz grade. It has the same ports, outline, pin places, macro places,
M8 and M9 supply straps, monitor square, channel and access area, so that the
chip's floorplan takes either grade's abstract unchanged. Each grade has its
own sign-off configuration, build folder and hand-off views. The grades
differ in the items below.

===============================  ======================  ======================
Item                             1062.5 MHz grade        1200 MHz grade
===============================  ======================  ======================
Name and build folder            ``kinneret_lbt``        ``kinneret_lbt_1200``
``clk_core``, function mode      941 ps                  833 ps
Share of cycles with a sample    92.5%                   81.9%
Window latency of 93 cycles      87.5 ns                 77.5 ns
SRAM power for IR drop           3.5 and 2 mW            3.95 and 2.26 mW
Die                              sized from the netlist  the 1062.5 MHz die
===============================  ======================  ======================

``clk_reg`` stays at 4.0 ns and shift mode at 10 ns. Uncertainty, derates,
corners, port budgets in picoseconds, the SLVT cap, the IR drop limit and
the layers are the same in both grades. Latency, sensing rate and stalls are
counted in cycles, and the same testbench judges both grades at their own
core period.

Clocking by grade
-----------------

The constraints take the core period in picoseconds from ``CORE_PERIOD``.
The flow sets it from ``GRADE``, and each sign-off configuration passes it to
both modes. Four constraints are written from it: the ``clk_core`` clock in
function mode, and the bounds of one core period on the request level into
its synchronizer, on the held request into the core's bus registers and on
``rst_core_n`` into the reset synchronizers. These bounds hold in shift mode
too. The bounds of one register period stay at 4.0 ns. The mode check of the
views reads the ``clk_core`` period and all six bounds in every mode and
corner file against the grade.

Budgets by grade
----------------

The neighbouring blocks keep their delays in picoseconds at the faster
clock, so every port budget of the integration datasheet holds in both
grades. What the budget leaves inside the block shrinks with the period, as
the table below gives before uncertainty and derates.

=============================  =========  ======================  ======================
Interface                      Budget     Left at 941 ps          Left at 833 ps
=============================  =========  ======================  ======================
``sense_*``, ``txout_*``       375 ps     566 ps                  458 ps
``txin_*``                     470 ps     471 ps                  363 ps
``status_*``                   515 ps     426 ps                  318 ps
``reg_*``                      1.8 ns     2.2 ns                  2.2 ns
=============================  =========  ======================  ======================

``txout_tready``, the one input without a register behind it, has about
540 ps at 941 ps and about 430 ps at 833 ps to reach the load enable of the
TX output registers, once the 28 ps of setup uncertainty is taken off.

Implementation by grade
-----------------------

The 1200 MHz grade synthesizes to the same netlist as the 1062.5 MHz grade
and takes that grade's die, 190.404 × 126.900 µm, as it stands. Its
starting utilization is therefore the same, and it must stay within the
floorplan check's 54% ± 1. The period falls by 108 ps, and the setup that
it needs comes from the implementation, area-neutral means first. The flow
settings that differ by grade stand together in the flow's settings with
their reasons.
