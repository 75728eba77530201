===================================
Run 00: FFT placed on its own
===================================

Cause
=====

The FFT was synthesized and placed alone before the full design existed, to
judge its pipeline against the clock. The butterflies read their delay-line
FIFO through a 32-to-1 multiplexer and fed the word straight into the
butterfly adders, so the read multiplexer and an adder shared one cycle.

Report
======

With LVT cells at SS, ideal clocks and no uncertainty or derate, the first
version missed by 68 ps in ``u_butterfly_2``, with a TNS of −13,017 ps. A
head register now holds the next word to be read, with a pass-through for a
word written in the same cycle, so the adders start from a flip-flop. The
butterflies then met the clock, and the worst paths moved to the twiddle
multipliers::

    Startpoint: u_twiddle_2.rom_twiddle_imag[9]
    Endpoint:   u_twiddle_2.real_by_imag_high[25]
    988 ps against 924 ps required, slack -64 ps (LVT only, no SLVT)

Results
=======

==========================  ==============  =============
Figure                      FIFO to adder   Head register
==========================  ==============  =============
WNS (ps)                    −68             −64
Worst unit                  butterfly 2     twiddle 2
TNS (ps)                    −13,017         −1,073
==========================  ==============  =============

In the full flow with SLVT allowed (runs 02 and 03) the twiddle paths meet
the clock with +56 to +67 ps.

Not checked
===========

This run used only LVT cells and no uncertainty or derate, so its slack is
not comparable with the full flow's.
