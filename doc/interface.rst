==========================================
Kinneret-LBT Interface
==========================================

.. sectnum::

Ports
=====

Every port meets a register with no logic between, except ``txout_tready``
(section 1.4). The ports are grouped by interface, and each group sits on one
edge of the block.

Clock, reset and test
---------------------

The clock, reset and test ports sit on the south edge.

=================  =====  ======  ==============================================
Port               Dir    Width   Function
=================  =====  ======  ==============================================
clk_core           in     1       core clock, 941 ps or 833 ps by grade
rst_core_n         in     1       core reset, active low, asynchronous assert
scan_en            in     1       scan shift enable
test_mode          in     1       test mode, clock gates open
scan_in            in     12      scan chain inputs
scan_out           out    12      scan chain outputs
=================  =====  ======  ==============================================

Sensing input
-------------

The sensing input is an AXI4-Stream slave on the west edge, timed to
``clk_core`` with 375 ps of external delay in and out.

=================  =====  ======  ==============================================
Port               Dir    Width   Function
=================  =====  ======  ==============================================
sense_tdata        in     32      I in bits 9:0, Q in bits 25:16
sense_tvalid       in     1       sample valid
sense_tuser        in     1       first sample of a symbol
sense_tlast        in     1       last sample of a sensing window
sense_tready       out    1       sample accepted
=================  =====  ======  ==============================================

Register port
-------------

The register port is on the west edge, timed to ``clk_reg`` with 1.8 ns of
external delay in and out.

=================  =====  ======  ==============================================
Port               Dir    Width   Function
=================  =====  ======  ==============================================
clk_reg            in     1       register clock, 4.0 ns
rst_reg_n          in     1       register reset, active low
reg_req            in     1       request, held until acknowledged
reg_we             in     1       write when high, read when low
reg_addr           in     12      word address
reg_wdata          in     32      write data
reg_ack            out    1       acknowledge, one cycle
reg_rdata          out    32      read data, valid with ``reg_ack``
=================  =====  ======  ==============================================

TX input, TX output and status
------------------------------

The TX input and the status port sit on the north edge with 470 ps and 515 ps
of external delay. The TX output sits on the east edge with 375 ps.
``txout_tready`` is the one port without a register behind it: it drives the
load enable of the output registers, because a ready that is registered first
would lose one beat and repeat the next when it falls for one cycle.

=================  =====  ======  ==============================================
Port               Dir    Width   Function
=================  =====  ======  ==============================================
txin_tdata         in     32      I in bits 15:0, Q in bits 31:16
txin_tvalid        in     1       subcarrier valid
txin_tlast         in     1       last subcarrier of a symbol
txin_tready        out    1       subcarrier accepted
txout_tdata        out    32      scaled I in bits 15:0, Q in bits 31:16
txout_tvalid       out    1       subcarrier valid
txout_tlast        out    1       last subcarrier of a symbol
txout_tready       in     1       subcarrier taken
status_valid       out    1       status beat valid, one per window
status_data        out    64      status beat
=================  =====  ======  ==============================================

Register port protocol
======================

A requester drives ``reg_req`` high with ``reg_we``, ``reg_addr`` and, for a
write, ``reg_wdata``, and holds them until it samples ``reg_ack`` high.
``reg_ack`` is high for exactly one ``clk_reg`` cycle, and ``reg_rdata``
carries the read data in that cycle. The requester may hold ``reg_req`` high
after the acknowledge to start its next request, with new address and data in
that same cycle. The port starts it only once the previous handshake has
returned to idle, so back-to-back requests are served in order.

An access takes about five ``clk_reg`` cycles and a few core cycles. Register
addresses are word addresses. Unused addresses read as zero and ignore
writes. Reserved bits read as zero.

Register map
============

The registers follow. Shadow registers take effect only by a commit.
Write-only registers read as zero.

==========  ===================  ======  ===========================================================
Address     Name                 Access  Function
==========  ===================  ======  ===========================================================
0x000       ID                   RO      ``0x4B4C_0000`` plus ``TAPS``
0x001       STATUS               RO/W1C  sticky errors and page and commit state
0x002       COMMIT               WO      bit 0 requests a commit of the shadow registers
0x003       ACCESS_COMMAND       WO      command pulses per subband
0x004       LFSR_SEED            RW      bits 15:0, loaded at the next window end, reset ``0xACE1``
0x005       ACCESS_CONFIG        RW      shadow: backoff and occupancy parameters
0x006       SWAP                 WO      bit 0 requests a page swap
0x008-00F   MAP0 to MAP7         RW      shadow: bin-to-subband map, eight bins a word
0x010-013   THRESHOLD0 to 3      RW      shadow: energy threshold of each subband
0x020-027   ENERGY0 to 3         RO      last window's totals, two words a subband
0x030-033   ACCESS_STATE0 to 3   RO      state of each subband's machine
0x100-1D8   PAGE                 RW      shadow page, entry ``p`` at ``0x100 + p``
==========  ===================  ======  ===========================================================

STATUS
------

The status register holds sticky errors, which a write of 1 clears, and state
that reads only.

=====  ==================  ======  =====  =================================================
Bit    Field               Access  Reset  Function
=====  ==================  ======  =====  =================================================
0      sense_framing       W1C     0      a sensing framing error occurred
1      tx_framing          W1C     0      a TX framing error occurred
2      saturated           W1C     0      an energy accumulator saturated
3      commit_pending      RO      0      a commit waits for the next window
4      swap_pending        RO      0      a swap waits for the next symbol boundary
5      active_page         RO      0      0 for page A, 1 for page B
6      page_valid          RO      0      a page has been swapped in since reset
7      seed_pending        RO      0      a seed waits for the next window end
=====  ==================  ======  =====  =================================================

ACCESS_COMMAND
--------------

Each bit of a write sets a pending command for its subband (bit ``s`` of each
group), applied at the next window end. Writes of 0 change nothing.

=======  ==================  ===================================================
Bits     Field               Function
=======  ==================  ===================================================
3:0      enable              leave ``OFF`` and start deferring
7:4      disable             go to ``OFF`` from any state
11:8     release_success     end the occupancy, contention window to minimum
15:12    release_failure     end the occupancy, contention window doubled
=======  ==================  ===================================================

ACCESS_CONFIG
-------------

The access parameters are shadow fields with these reset values.

=======  ==================  =====  ==========================================
Bits     Field               Reset  Function
=======  ==================  =====  ==========================================
3:0      cw_min              4      minimum contention window exponent
7:4      cw_max              10     maximum contention window exponent
11:8     defer_windows       2      idle windows needed to end a defer
19:12    mcot_windows        8      windows of occupancy, 0 for no limit
=======  ==================  =====  ==========================================

MAP, THRESHOLD and ENERGY
-------------------------

``MAPw`` holds the entries of bins ``8w`` to ``8w + 7``, bin ``8w + i`` in bits
``4i+3 : 4i``. Bit 3 of a field is not stored and reads as 0. A stored value
of 0 to 3 maps the bin to that subband, and 4 to 7 leaves it unmapped. Every
entry resets to 7. ``THRESHOLDs`` is compared with bits 35 to 4 of the
subband's energy and resets to 0. ``ENERGY`` word ``2s`` holds bits 31:0 of
subband ``s``'s last total, and word ``2s + 1`` holds bits 35:32. Every
``ENERGY`` word resets to 0.

ACCESS_STATE
------------

Each subband's state reads as follows.

=======  ==================  =====  =============================================================
Bits     Field               Reset  Function
=======  ==================  =====  =============================================================
1:0      state               0      0 OFF, 1 DEFER, 2 BACKOFF, 3 GRANTED
13:4     backoff             0      ``N``
23:14    contention_window   15     ``CW``
27:24    defer_count         0      consecutive idle windows in ``DEFER``, held outside ``DEFER``
=======  ==================  =====  =============================================================

PAGE
----

A read or write at ``0x100 + p`` (``p`` from 0 to 216) reaches entry ``p`` of
the shadow page. The entry format is that of the specification's transmit
mask section. Bits 31:28 are reserved and are written to the page as zero,
so every entry written since power-up reads them as zero.

Ordering
========

A register access takes effect in the core cycle in which ``reg_bridge``
performs it on the register bank, a few core cycles after ``reg_req`` rises.
The phase between the two clocks is free, so the core cycle of an access is
known from outside only to within a few cycles. Where an access can meet
another event on one register or memory, the outcome follows from the core
cycle as stated here. A user who needs a fixed outcome waits for the state
bit that the table names.

Page write, swap and symbol boundary
------------------------------------

A page access always reaches the macro that is not active in its own core
cycle. The outcomes of each order follow.

=================================================  ==============================================================
Order in core cycles                               Outcome
=================================================  ==============================================================
Page write, then ``SWAP``, then boundary           the write is in the page that the swap makes active
``SWAP``, then page write, then boundary           the same. The write lands in the page about to become active.
``SWAP`` and boundary in one cycle                 the swap waits for the next boundary
Boundary, then page write                          the write reaches the new shadow page, the old active one
Page write and the swapping boundary in one cycle  the write reaches the new shadow page
Second ``SWAP`` while one is pending               merged, one swap at the boundary
=================================================  ==============================================================

A page write whose target matters is therefore issued with
``STATUS.swap_pending`` low. A swap needs a TX stream. With no stream it stays
pending, and page accesses still complete.

Shadow registers, commands and window ends
------------------------------------------

The map, thresholds and ``ACCESS_CONFIG`` act only through a commit. A commit
written in core cycle ``t`` is taken at the end of the window open at the
accumulators in cycle ``t``, or at once when none is open there, and the next
window to begin there is the first to use the new values. A write to a shadow register after the commit was taken
belongs to the next commit. A write of ``ACCESS_COMMAND`` or ``LFSR_SEED``
performed in core cycle ``t`` acts at the first window end that the state
machines take in cycle ``t + 2`` or later, so one that meets a window end
taken in cycle ``t + 1`` waits for the next.
Which window end that is depends on the core cycle of the write, so a write in
the last cycles of a window acts either at that window's end or at the next.
A write issued at least 100 core cycles before a window's last sample reaches
the input acts at that window's end, and one issued after its status beat
acts at the next. A second write of the same command or seed before the
window end merges with the first, and the later seed wins.

``ENERGY`` and ``ACCESS_STATE`` change in the cycle of the status beat. A
read of two words of one subband that straddles a status beat can return
words of two windows. Software reads them after the beat it wants, within
the next window.

A write of 1 to a ``STATUS`` error bit in the same cycle as a new error of
that kind leaves the bit set.

Resets
------

A core reset alone, asserted in mid-traffic, has these effects at the ports.

=================  =========================================================================
Port or state      Outcome
=================  =========================================================================
sense_tready       low at once, high from the third rising edge of ``clk_core`` after ``rst_core_n`` rises
txin_tready        low at once, high from the third rising edge of ``clk_core`` after ``rst_core_n`` rises
txout_tvalid       low at once. Beats in the TX pipeline are discarded.
status_valid       low at once. A window that has not reached its status beat is lost.
reg_ack            a request in progress or waiting is served after the release
Sensing input      unaligned, discards samples until one with ``sense_tuser``
TX input           unaligned, zero gain until the first ``txin_tlast`` and the first swap
Registers          reset values. Page contents are kept but not used until a swap.
=================  =========================================================================

The first accesses after a core reset behave as follows. The first beat is
taken at the fourth rising edge of ``clk_core`` after ``rst_core_n`` rises. A
sample offered then is accepted and, without ``sense_tuser``, discarded. A TX
beat offered then is accepted and sent with zero gain. A
register request is served as soon as its synchronized level is seen.

A register reset alone drops ``reg_ack`` at once and returns ``reg_port`` to
idle. An access that the core has already performed stays performed, and its
acknowledge is discarded. The first request after the release starts once the
core's acknowledge level has been seen low, so no access is repeated or lost
beyond the one in progress. The core keeps running throughout.

Stream markers
--------------

The outcomes of misplaced and missing ``sense_tuser`` and ``sense_tlast`` are
given in the specification's sensing input section, together with the window
qualification. Misplaced and missing ``txin_tlast`` are given in its transmit
mask section.
