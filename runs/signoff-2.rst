.. -----------------------------------------------------------------------------
.. signoff-2.rst : second whole sign-off run of both levels
.. -----------------------------------------------------------------------------

====================================
Sign-off run 2: both levels, whole
====================================

Both levels were built and judged by ``make signoff-record`` at commit
12f3aee: the slice of runs/slice-signoff-1.rst (rebuilt, byte-identical),
the top of runs/top-route-3.rst, the whole sign-off command on each with
``--record``, the hand-off set and the own checks. The figures went to
runs/signoff.csv. The slice took 28 minutes and the top 85, of which drc took
72. The layout of the top is shown in runs/top-route-3.png.
The streams were later written again without dates (commit 984c820), and
KLayout's layout comparison finds both equal to the streams judged here.

The slice gave SIGNOFF PASS. The top gave SIGNOFF OPEN: 28 checks passed and
drc failed only on the two rules that stand in the pending list with a tool
reason. The last lines of the two runs were::

    SIGNOFF PASS rqp_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    OPEN  drc          3 of 5 items passed, 4316 s
    SIGNOFF OPEN rqp_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

1. Figures
==========

The figures of both runs are compared below.

=========================  ==============  ==============  ==============
Figure                     rqp_slice       rqp_top, run 1  rqp_top, run 2
=========================  ==============  ==============  ==============
Verdict                    PASS            FAIL            OPEN (drc)
Setup slack, SS            +16.0 ps        +49.7 ps        +66.6 ps
Hold slack, FF             +12.9 ps        +6.3 ps         +12.2 ps
Clock latency, SS          203 ps          380 ps          412 ps
Register skew, SS          16.2 ps         24.8 ps         18.3 ps
Power at the workload      54.5 mW         271.4 mW        271.2 mW
Static drop (worst rail)   0.41%           2.23%           2.23%
Routed cells               28,238          44,012          42,048
Cell area                  4,986 um2       6,879 um2       6,707 um2
Lines, branches covered    100%, 100%      99.8%, 99.8%    99.8%, 99.8%
Mutants caught             28/30, 20/20    28/30, 19/20    28/30, 19/20
=========================  ==============  ==============  ==============

The slice's figures are those of run 1, since its layout is the same. The
power figures are estimates, because the register files and page SRAMs have
typical-only views.

2. drc at the top
=================

The two rules of run 1 failed again with the same counts::

    fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm' at (196.47, 31.60) ...
    fail rule/M4.W.3: 2582 of 'M4 vertical width may not be an even integer
         multiple of its minimum width' at (195.83, 31.95) ...

Every marker lies within one of the 24 register files inside the slices. At
the slice level the deck draws the register files' LEF pins, and the slice's
windows that cross them hold the M4 supply bars with the vias merged into
them. At the top it draws the LEF pins of the page SRAMs only, which are the
top's own black boxes, so the slice's 0.216 x 0.096 um via landings stand
alone (M4.W.3), and the register files' signal pins, which share a track with
a supply bar 24 nm away, meet the slice's vias 28 nm away (M4.S.2). Both rows
of the pending list give this as a tool reason, and the own check
``check-nested-drc`` places every marker of the two rules::

    rule           on a box  elsewhere
    M4.S.2               42          0
    M4.W.3             2582          0
    NESTED PASS

It fails on a marker placed in the spine (``check-bad-nested-drc``).

3. Own checks
=============

Every own check ran in ``make signoff``. All passed except the cell count of
the top, which is listed, and each bad input failed as it must. The results
are given below.

=======================  ===============================================================
Check                    Result
=======================  ===============================================================
Four-state reset run     no control output unknown after reset
Cells                    slice 22,308 and 28,238 (pass), top 27,470 and 42,048 (over
                         twice the 15,000 planned, listed)
SLVT share               0% at both levels
Scan flush, slice        2 chains of 4,259 flops, no wrong or unknown bit
Scan flush, top          12 chains, 8 of them through the slices, no wrong or unknown bit
Clock, slice             skew 18.3 ps SS, 14.3 ps FF, utilization 57.7%
Clock, top               skew 19.3 ps SS, 17.2 ps FF, utilization 35.5%, slices' registers
                         -2.3 to +3.1 ps from the top's mean at SS
IR drop of both levels   VDD 2.30%, VSS 2.64% against 3%
drc markers at the top   all 2,624 within the slices' register files
Flat timing              pass at SS and FF in both modes (below)
=======================  ===============================================================

The flat timing of the functional mode is given below, in ps. Slack across a
slice's pins is that of paths that enter or leave it.

============  =================  =================  ================  ================
Part          Setup SS, inside   Setup SS, pins     Hold FF, inside   Hold FF, pins
============  =================  =================  ================  ================
top           +73.9              n/a                +5.2              n/a
``u_slice0``  +60.0              +97.9              +13.0             +41.4
``u_slice1``  +60.0              +77.8              +13.0             +36.3
``u_slice2``  +60.0              +125.4             +13.0             +33.0
``u_slice3``  +60.0              +93.1              +13.0             +37.3
============  =================  =================  ================  ================

4. Not checked
==============

* The deck ran on 179 of the top's 891 windows and on 36 of the slice's 128,
  as the command draws them; other draws (``--seed``) were not run.
* Mutants 11, 12 and 95 of the top and 8 and 26 of the slice survived, as in
  run 1.
* The hand-off set was built (``build/handoff``), and its views were read only
  through the top's own runs; no tool outside the project read them.
