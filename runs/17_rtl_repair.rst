============================================
Run 17: RTL repair and the TX power workload
============================================

Cause
=====

Two bench tests showed the RTL of 28c3568 breaking the interface
datasheet's rules at the ports. A PAGE entry read back its reserved bits 31:28
(``0xF000_0123`` read as written), and a second ``LFSR_SEED`` performed in the
core cycle before a window end at the state machines was loaded at that end
and also stayed pending, so it was loaded again one window later. The seed
register in ``reg_bank`` changed one cycle ahead of ``seed_write``.

The power figure took its activity from the workload run, in which the TX
stream never ran, and the 1200 MHz grade's pending routing row covered its
whole routing check.

Fix
===

Commit 955a5b7 writes the reserved bits of page entries as zero and captures
the seed in ``channel_access`` with its own write pulse. Commands, commit,
swap and page writes carry their held values in the same cycle as their
pulses and were left unchanged. 7332835 adds the tests ``page_reserved`` and
``seed_boundary``, each seen to fail on 28c3568's RTL at 0.941 and 0.833 ns,
and the ``power`` test after the workload, which drives sensing and the TX
stream at one beat a cycle each with every subband granted. 81aeb0b takes
power from that stretch, and 2528e99 narrows the pending row.

Run
===

Run 17 is one ``make signoff SIGNOFF_FLAGS_kinneret_lbt=--record`` of both
grades from a clean checkout of 2528e99, with CI beside it for its first
38 minutes, in 14,969 s. The sign-off configurations named the power
workload as ``test=workload``, which the command does not accept, so power
and IR drop ended in an error in both grades. The lines were::

    ERROR power        0 of 1 items passed, 170 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,then=power, ...
    SIGNOFF FAIL kinneret_lbt (not signed off): 26 passed; failed: power, ir

The configurations now name ``test=workload,then=power``, and power and IR
drop were run again with ``--only power,ir --record`` on run 17's build of
the 1062.5 MHz grade. Both pass. Power at TT is 84.84 mW over the power
test's stretch of 11,563 ns (80.99 mW in run 16 with the TX stream idle),
of which 7.38 mW is clock and 49.12 mW the macros' stated estimates, and the
static IR drop is 0.91% (6.36 mV). On the 1200 MHz grade the same rerun
stops at the workload's failure on its final netlist. A full ``make
signoff`` with the corrected name has not been run.

The 1062.5 MHz grade passed every other check, 26 in all, with the record
written again. The 1200 MHz grade failed gatesim, equiv, rtl, crossings,
slack and its record. Its final netlist drives ``u_reg_bridge.bus_address[2]``
from ``u_reg_port.reg_rdata[21]``, a register of the other clock domain, so
12 of 24 gate runs fail at the first window's ``ENERGY0`` and the rtl check
also finds 53 registers of the filter's tap 1 unequal. The cause was not
found in this run. Its routing left nothing under the narrowed M3 row, so
that row is removed.

=================================  =============  =============  ==============
Figure                             Run 16, 941    Run 17, 941    Run 17, 833
=================================  =============  =============  ==============
Setup at SS, function mode         +46.2 ps       +43.9 ps       −31.0 ps
Hold at FF                         +7.8 ps        +9.6 ps        −81.9 ps (ECO)
Synthesized cells                  59,381         59,442         59,442
Cell area                          8,489.6 µm²    8,541.7 µm²    not read
ECO hold buffers, rerouted nets    not listed     19, 312        32, 414
ECO router violations              0              0              3
Window latency                     93 cycles      93 cycles      93 cycles
Power at TT                        80.99 mW       84.84 mW       not run
Static IR drop                     0.91%          0.91%          not run
=================================  =============  =============  ==============

Open
====

* The 1200 MHz grade's miswired register input, with its gatesim, equiv,
  rtl, crossings and slack misses, each in ``signoff/pending``.
* One clean ``make signoff`` with the corrected power workload name, which
  is what signs the 1062.5 MHz grade off again.
* The README's targets table and the integration datasheet's generated
  figures still give run 16.
