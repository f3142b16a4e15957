.. -----------------------------------------------------------------------------
.. signoff-3.rst : third whole sign-off run, on the rebudgeted design
.. -----------------------------------------------------------------------------

===================================================
Sign-off run 3: both levels, rebudgeted design
===================================================

Both levels of runs/rebudget-1.rst were judged whole by the sign-off command
with ``--record``, the slice at commit 04d5ab8 and the top right after it on
the same build (``signoff run signoff/NAME.toml -j 6 --record``), followed by
the hand-off set and the own checks. The build is the one that ``make
views-slice gds final gds-top flat-top views-top`` made at 04d5ab8; later
commits change no input of the layout. The figures went to runs/signoff.csv.
The slice took 28 minutes and the top 67. The slice was also run once with
``--release``, and the top's decks once with ``--seed 7``.

The slice gave SIGNOFF PASS, also under the release bars. The top gave
SIGNOFF OPEN: 28 checks passed, and drc failed only on the two rules that
stand in the pending list with a tool reason. The last lines were::

    SIGNOFF PASS rqp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
    OPEN  drc          3 of 5 items passed, 4036 s
    SIGNOFF OPEN rqp_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

A first sign-off of the rebuilt slice, before the north strap of
runs/rebudget-1.rst, failed ``ir`` (0.595% on VDD) and is not the record.

1. Figures
==========

The figures of run 2 and run 3 are compared below.

=========================  ==============  ==============  ==============  ==============
Figure                     Slice, run 2    Slice, run 3    Top, run 2      Top, run 3
=========================  ==============  ==============  ==============  ==============
Verdict                    PASS            PASS            OPEN (drc)      OPEN (drc)
Setup slack, SS            +16.0 ps        +24.8 ps        +66.6 ps        +58.4 ps
Hold slack, FF             +12.9 ps        +13.7 ps        +12.2 ps        +8.3 ps
Clock latency, SS          203 ps          210 ps          412 ps          388 ps
Register skew, SS          16.2 ps         19.6 ps         18.3 ps         21.5 ps
Power at the workload      54.5 mW         54.3 mW         271.2 mW        270.5 mW
Static drop (worst rail)   0.41%           0.46%           2.23%           2.22%
Synthesized cells          22,308          22,404          27,470          27,470
Cell area                  4,986 um2       4,908 um2       6,707 um2       6,750 um2
Lines, branches covered    100%, 100%      100%, 100%      99.8%, 99.8%    99.8%, 99.8%
Mutants caught             29/30, 20/20    29/30, 20/20    29/30, 19/20    29/30, 19/20
Die area goal              none            12,177 um2      none            85,854 um2
=========================  ==============  ==============  ==============  ==============

The die area goals of the limits (12,178 and 85,855 um2) pass. The slice's
worst setup path is inside it (``u_cfg.packets``, a counter), and its worst
hold path runs from ``u_in.p5_queue[5]`` into a scan input. The top's worst
hold path is ``desc_data[10]`` into ``u_desc.entry_address[2][4]`` at FF,
against the 10 ps repair margin. Power and drop figures are estimates,
because the register files and page SRAMs have typical-only views; each
register file counts at about 8.5 mW.

2. drc at the top
=================

The two rules failed with the same counts as in run 2::

    fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm' at (196.44, 30.02) ...
    fail rule/M4.W.3: 2582 of 'M4 vertical width may not be an even integer multiple ...' at (194.72, 31.95) ...

The draw of ``--seed 7`` took 179 other windows of the 891 and showed only
the same two rules (16 and 992 markers). ``check-nested-drc`` places every
marker of both draws within one of the 24 register files inside the slices,
so the cause given in the pending list holds and no marker is a fault of the
layout. The slice's own run passes both rules.

3. Own checks
=============

Every own check passed on this build, and each bad input failed as it must.
``check-cells`` passed on the corrected plan (22,404 and 27,470 synthesized
cells against 22,000 and 27,500). The checks that read the sign-off's
parasitics gave the figures below.

The flat check (``check-flat-timing``, sign-off parasitics, func mode) read
the slack below in ps. Shift mode reads the same hold and over 5.5 ns of
setup. The top's own part read +58.2 ps of setup and +7.8 ps of hold.

==========  =============  ==============  ============  =============
Instance    Setup inside   Setup, pins     Hold inside   Hold, pins
==========  =============  ==============  ============  =============
u_slice0    +24.7          +133.2          +13.8         +37.2
u_slice1    +24.7          +111.0          +13.8         +33.5
u_slice2    +24.7          +108.5          +13.8         +40.0
u_slice3    +24.7          +120.3          +13.8         +31.9
==========  =============  ==============  ============  =============

The clock check read 20.3 ps (SS) and 19.1 ps (FF) of skew over the slice's
registers and 21.5 and 19.4 ps over the top's, against 25 ps. The summed
drop of both levels is 2.41% on VDD and 2.64% on VSS against 3%.

4. Not checked
==============

* The release bars were applied to the slice alone. The top was not run
  with ``--release``, because its two open drc rows fail those bars.
* The decks ran on 36 of the slice's 128 windows and on 179 plus 179 of the
  top's 891.
* The own clock figures of the integration notes were not read again.
