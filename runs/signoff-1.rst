.. -----------------------------------------------------------------------------
.. signoff-1.rst : first whole sign-off run of both levels
.. -----------------------------------------------------------------------------

====================================
Sign-off run 1: both levels, whole
====================================

Both levels were judged by the whole sign-off command on the layouts of
runs/slice-signoff-1.rst and runs/top-route-2.rst, the slice first, each with
``--record`` (``make signoff-record``, then the top by hand after its first
attempt stopped). The figures went to runs/signoff.csv, which that target
writes.

The slice gave SIGNOFF PASS with every check passed or not applicable. The
top gave SIGNOFF FAIL on two checks, structure and drc, and passed the other
27, among them slack, clocks, electrical, ir, lvs, gatesim, mutants, coverage
and levels.

The figures of the two runs are given below.

=========================  ==============  ==============
Figure                     rqp_slice       rqp_top
=========================  ==============  ==============
Verdict                    PASS            FAIL (2 checks)
Setup slack, SS            +16.0 ps        +49.7 ps
Hold slack, FF             +12.9 ps        +6.3 ps
Clock latency, skew        203 ps, 16 ps   380 ps, 25 ps
Power at the workload      54.5 mW         271.4 mW
Static drop (worst rail)   0.41%           2.23%
Synthesized cells          22,308          27,470
=========================  ==============  ==============

The drops add to 2.64% against the 3% of the specification. Both power
figures are estimates, because the register files and page SRAMs have
typical-only views, and sign-off adds the locked macro power (3 and 5 mW) to
their Liberty power, about 8.5 mW a register file where the specification
takes 3 mW.

The top's first attempt stopped at once in every timing and logic check::

    error run: a macro's lib has no entry for TT, typical or typical

The slice had views at SS and FF only. Its settings now hold the TT
libraries as a third corner and ``views-slice`` writes a typical view. In the
second attempt the structure check failed on the six constant ``hw_addr``
bits and 92 unread input bits (``apb_addr[1:0]``, ``desc_data[5:0]``,
``desc_data[127:74]``, ``in_side[63:34]``), each so by the interface. They
are now listed with their reasons, and the structure check alone then passed
(``--only structure``).

The drc check failed on two M4 rules in the top cell, about (196, 32) um,
over the south-east slice::

    fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm'
    fail rule/M4.W.3: 2582 of 'M4 vertical width may not be an even integer
         multiple of its minimum width'

The deck ran on 179 of the die's 891 windows. The cause has not been read
yet, and both rules stand in signoff/pending.
