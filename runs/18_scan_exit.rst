===========================================================
Run 18: scan chain exit mended, 1062.5 MHz grade signed off
===========================================================

Cause
=====

Run 17's 1200 MHz netlist drove ``u_reg_bridge.bus_address[2]`` from
``u_reg_port.reg_rdata[21]``. Tracing the register's data cone through the
saved stages shows it correct up to ``6_detail_place.odb`` and wrong from
``7_cts.odb`` on. At the tree stage the input of ``load_slew4143`` moved from
``u_reg_port.request_address[2]`` to ``u_reg_port.reg_rdata[21]``::

    6_detail_place  load_slew4143 .A _004338_: ... u_reg_port.request_address\[2\]$_DFFE_PP_.QN
                    load_slew4143 .Y net4131: wire4141.A wire4142.A
    7_cts           load_slew4143 .A _004292_: ... u_reg_port.reg_rdata\[21\]$_DFFE_PP_.QN

``load_slew4143`` is a buffer that placement's design repair put on
``request_address[2]``, the last flip-flop of scan chain 11. It drives both
``wire4142``, towards ``bus_address[2]``'s data logic, and ``wire4141``,
the exit path to ``scan_out[11]``. When the tree stage reorders the chains,
``scan_exit_pin`` walks back from ``scan_out[11]`` to the old last flip-flop
and moves the input of the first buffer on the way to the new last one,
``reg_rdata[21]``. The functional load of that buffer moved with it. The
1062.5 MHz grade has no such shared buffer on an exit path, so its netlist
was correct.

Fix
===

Commit e7f0a05 stops the walk from ``scan_out`` at the first net that has a
load beside the exit path, and moves only the pin on that net. The buffers
behind it keep their input and their functional loads. On run 17's
detail-placed databases the mended walk changes chain 11 of the 1200 MHz
grade, from ``load_slew4143.A`` to ``wire4141.A``, and none of the
1062.5 MHz grade's twelve exits. No stage check compares functional
connectivity across the reordering, so a fault of this kind is still found
only by the sign-off's equivalence checks after routing.

Run
===

Run 18 is one ``make signoff SIGNOFF_FLAGS_kinneret_lbt=--record
SIGNOFF_FLAGS_kinneret_lbt_1200=--record`` of both grades from a clean
checkout of e7f0a05, 8 threads each, in 12,976 s. The 1062.5 MHz grade's
stages reported the same figures as run 17 at every step, and its sign-off
passed::

    PASS  rtl          6 of 6 items passed, 1159 s
    PASS  gatesim      24 of 24 items passed, 912 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kinneret_lbt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record it wrote equals the committed one. ``signoff run
signoff/kinneret_lbt.toml --release`` on the same build at daee120 ended
``SIGNOFF PASS`` with 29 checks passed, the record among them, in 1,265 s.

The 1200 MHz grade's data cone of ``bus_address[2]`` now starts at
``request_address[2]`` after the tree. Its tree stage ended at setup +19.6 ps
and hold +9.7 ps (−5.9 ps and −98.3 ps in run 17, on the miswired path),
global route at −5.3 ps and +9.1 ps, and detailed route with 0 violations.
The ECO stage measured setup +10.9 ps and hold +3.7 ps on the routed
database, added 25 hold buffers and then stopped in its first routing
pass::

    [ERROR DRT-1231] Pin u_pfb_fir.stage2_coefficients\[65\]$_DFFE_PP_/SE does not have access point
    Error: eco.tcl, 393 DRT-1231

So the grade has no final database, and the checks that read it fail. A
sign-off of its stopped build gave 6 checks passed and each other failure
under a pending row. The abstract comparison failed for want of the grade's
abstract.

A rerun of the ECO script up to its routing step, on the same routed
database, shows that the pin's net (``net4159``, a scan enable branch) kept
its wire and that no new cell stands within 2 µm of the flip-flop. The stop
therefore falls on a net that the ECO did not touch. No closure work was
done on the grade.

=================================  =============  =============  ==============
Figure                             Run 17, 941    Run 18, 941    Run 18, 833
=================================  =============  =============  ==============
Setup at SS, function mode         +43.9 ps       +43.9 ps       +10.9 ps (ECO)
Hold at FF                         +9.6 ps        +9.6 ps        +3.7 ps (ECO)
ECO hold buffers, rerouted nets    19, 312        19, 312        25, 322
ECO router violations              0              0              stopped
Hold buffers in the netlist        1,977          1,977          not built
Accumulator loop at SS             +347.6 ps      +347.6 ps      not built
Window latency                     93 cycles      93 cycles      93 cycles (RTL)
Power at TT                        84.84 mW       84.84 mW       not run
Static IR drop                     0.91%          0.91%          not run
=================================  =============  =============  ==============

The 833 ps figures marked ECO are the flow's own estimate on the routed
database before the ECO's edits.

Open
====

* The 1200 MHz grade's ECO stage, its sign-off and the abstract comparison.
* The 1062.5 MHz grade's 1,977 hold buffers exceed the README's bound of
  1,930. The tree stage added 1,782 of them in runs 17 and 18, against 1,196
  in run 15, and the cause was not looked for.
