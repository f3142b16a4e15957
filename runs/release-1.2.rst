.. -----------------------------------------------------------------------------
.. release-1.2.rst : release 1.2, built from one commit in a clean clone
.. -----------------------------------------------------------------------------

==================================================================
Release 1.2: the top rebuilt on the slice budgets, from one commit
==================================================================

Release 1.2 is built from commit aa45c03, and the commit that adds this
record is tagged ``release-1.2``. It changes only the run records, the
README, the specification and the integration notes, none of which a build
step reads. A fresh clone of aa45c03, with an empty build folder and an
empty HOME, ran ``make -j2 signoff`` once, from 2026-12-25 08:59:00 to
10:44:06 UTC (1 h 45 min), at that one commit from start to end. The
environment held only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE, LANG and TERM.
That rebuilds both levels from the RTL, the top on the slice's budget
models (top-route-4), applies the top's timing ECO, runs the sign-off
command on the slice, on the routed top and on the ECO'd top, gathers the
hand-off set and runs the own checks. The two tops' sign-offs ran side by
side once the slice's had passed. Beside the runs of make, ``signoff run
signoff/NAME.toml --release`` judged each level on the same build: the
slice from 09:03:21 to 09:57:01 (``-j 3``), the ECO'd top from 10:29:44 to
12:06:03 (``-j 4``) and the routed top from 10:50:21 to 12:28:50
(``-j 4``), each with its own ``--out``. The tops' release runs began after
make's run of the slice had passed, since their levels check reads it.

Release 1.2 is **not signed off**. The slice gave SIGNOFF PASS in both
runs. Both tops gave SIGNOFF OPEN in the runs of make, and SIGNOFF FAIL under
the release bars, which allow nothing open, on drc alone, whose two failing
rows stand in the pending list with a tool reason. The ECO'd top passes one
check more than the routed top, ``frozen``. The last lines
were::

    SIGNOFF PASS rqp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rqp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)
    SIGNOFF OPEN rqp_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL rqp_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults         (--release)
    SIGNOFF OPEN rqp_top_eco (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL rqp_top_eco (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults             (--release)

Both failing rows have the counts of every earlier top, at both tops::

    fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm' at (196.44, 30.02) in rqp_top ...
    fail rule/M4.W.3: 2582 of 'M4 vertical width may not be an even integer multiple ...' at (194.72, 31.95) in rqp_top ...

The record check compared every figure with ``runs/signoff.csv`` at all
three levels and passed (18 of 18 items at the slice, 19 of 19 at each
top). The sign-off lines are in ``release-1.2/signoff.txt``.

.. image:: release-1.2.png
   :width: 800

The ECO'd top of this build is shown above.

1. The build
============

The clone's slice (``final.odb`` 5716e158..., DEF, netlist and GDS; its
abstract, netlist, SDCs and three timing views and parasitics), routed top
(``final.odb`` dd948b99..., DEF, netlist, SPEF and GDS) and ECO'd top
(``final.odb`` 25fd265b..., DEF, netlist and GDS) have the SHA-256 sums of
the main build that top-route-4 recorded. Of the files compared, only the
views' logs differ. The ECO's log read::

    start: worst slack max 4.22
    start: worst slack min 10.13
    round 1: worst slack max 10.71
    round 1: worst slack min 10.13
    wiring faults: 0
    cells added 8, resized 74, moved unresized 0, removed 0

The ECO started with every end met on the flow's extraction, and its 8
repeaters and 74 resized cells serve its own 10 ps setup margin; it padded
no hold end.

2. Figures against release 1.1
==============================

The main figures of the sign-off runs of make are given below beside those
of release 1.1. The slice is release 1.1's, unchanged.

=============================  ==============  ==============  ==============
Figure (sign-off)              Slice           Release 1.1     Release 1.2
                                               ECO'd top       ECO'd top
=============================  ==============  ==============  ==============
Verdict                        PASS            OPEN (drc)      OPEN (drc)
Verdict, ``--release``         PASS            FAIL (drc)      FAIL (drc)
Setup slack, SS                +24.8 ps        +58.35 ps       +23.57 ps
Hold slack, FF                 +13.7 ps        +9.22 ps        +6.23 ps
Setup / hold, routed top       n/a             +58.37 / +8.33  +21.17 / +7.13
Clock latency, SS              210 ps          388 ps          414 ps
Skew, SS (``check-clock``)     20.3 ps         21.4 ps         24.5 ps
Power at the workload          54.3 mW         270.5 mW        270.0 mW
Spine power (top less slices)  n/a             53.3 mW         52.8 mW
Spine clock tree power         n/a             5.38 mW         5.31 mW
Static drop (worst rail)       0.46%           2.22%           2.22%
Routed cells                   27,610          43,256          38,787
Cell area                      4,907.8 um2     6,752.7 um2     6,417.5 um2
Wire length                    0.248 m         1.051 m         1.064 m
Mutants caught                 29 of 30, 20    29 of 30, 19    29 of 30, 19
                               of 20 control   of 20 control   of 20 control
=============================  ==============  ==============  ==============

The spine's power is the top's figure less its four slices at their own
figure: 269.996 - 4 x 54.291 = 52.83 mW, of which the spine's clock tree
takes 5.31 mW (the top's ``clock_power_mw``), at TT on the workload's
activity. Setup and hold at the top are lower than release 1.1's and met in
both modes at every corner: the spine is now held to the slice's port
budgets in its own flow, and repair stops at its margins.

The static drop at the top is 2.219% on VSS in this run, the figure of
release 1.1. top-route-4 gave 1.93% from a run whose slices' power was
missing, as its record says of the power figure, so that drop left the
slices' current out; its record carries a note to that effect.

The added cells by kind, from ``make report-cell-kinds`` on the ECO'd top of
the clone (``release-1.2/cell_kinds.txt``), against release 1.1's (causes-1,
top-route-4):

==========================  ===========  ===========
Kind                        Release 1.1  Release 1.2
==========================  ===========  ===========
Synthesized                 27,470       27,470
Hold buffers                +4,722       +2,037
Setup repair repeaters      +8,189       +4,162
Design repair buffers       +945         +3,040
Input port buffers          +656         +682
Output port buffers         +825         +825
Clock tree buffers          +563         +502
Tie cells                   +117         +117
Remapped gates              +56          +19
Removed from synthesis      -287         -67
Routed                      43,256       38,787
Taps                        5,194        5,194
==========================  ===========  ===========

The hold buffers are under half of release 1.1's (at most 2,361), and the
routed cells are fewer. Two kinds rise, both by cells that changed their
name and not their count (``cells-kinds`` in ``signoff/pending``,
top-route-4): the design repair buffers and the setup repeaters together
fell from 9,134 to 7,202, and every switching input now has its port buffer.
The design as placed, four slices and the top, holds 149,227 cells without
taps and fill (153,696 in release 1.1) and 162,705 with its 13,478 taps
(``check-cells``), against the specification's estimate of about 119,000
cells and 28 macros.

3. Own checks
=============

``make signoff`` ran the own checks on the slice and the ECO'd top. Every
own check passed, and each of the 14 bad inputs failed as it must. Their
result lines are in ``release-1.2/own_checks.txt``; the main figures are
below.

==============================  ===============================================================
Check                           Result
==============================  ===============================================================
``check-xprop``                 ready 259.5 ns after the release, 1,481 samples, none unknown
``check-cells``                 22,404 and 27,470 synthesized, 27,610 and 38,787 routed
``check-slvt``                  0% SLVT at both levels
``check-scan-slice``            2 chains of 4,259 flops, 0 wrong or unknown bits
``check-scan-top``              12 chains, 10,247 flops, 0 wrong or unknown bits
``check-clock``                 skew 20.3 / 19.1 ps (slice SS / FF), 24.5 / 18.4 ps (top) of
                                the flow's 25 ps bound; slice registers +0.6 to +2.8 ps from
                                the top's mean at SS
``check-ir-sum``                2.429% on VDD, 2.642% on VSS, against 3%
``check-nested-drc``            42 and 2,582 markers, all within a register file
``check-flat-timing``           inside +24.7 / +13.8 ps, pins >= +100.5 / +32.3 ps, top +23.4
                                / +7.1 ps (setup SS / hold FF, both modes)
``check-port-budget-routed``    416 figures within their budgets before the ECO, nearest 8.5
                                ps (``cfg_queue`` hold at ``u_slice0``) and 11.7 ps
                                (``scan_out`` setup at ``u_slice1``)
``check-port-budget``           416 within after the ECO, nearest 8.5 ps (hold) and 21.8 ps
                                (``cfg_rdata`` setup at ``u_slice3``)
==============================  ===============================================================

4. Hand-off set
===============

``make handoff`` gathered the set in ``build/handoff``; its MANIFEST, which
that rule writes, is copied as ``release-1.2/MANIFEST.txt``. Against release
1.1 the slice's 19 files have the same sums but ``port_figures.txt``, which
holds the rebuilt spine's figures and names the commit, and every file of
the top is the rebuilt ECO'd top's (``rqp_top.odb`` 25fd265b...,
``rqp_top.gds`` 1df65dd8...).

``port_figures.txt`` (copied as ``release-1.2/port_figures.txt``, written by
``flow/slice_budget.py``) gives the spine's delay at each slice pin, worst
bit, at all four instances, beside both budget sets, from the flat runs
of ``make flat-top`` on the flow's extraction. Against the
rebudgeted budgets, which the slice is signed off with, all 100 timed
figures are within, the nearest ``in_page`` (min, 5.5 ps); ``scan_en`` is
held by case analysis and untimed. Against the first budgets (60/40) six
ports exceed their maximum in the functional mode: ``hw_valid`` by 156.8
ps, ``in_page`` by 122.6, ``scan_out`` by 106.0, ``in_ready`` by 78.6,
``scan_in`` by 14.4 and ``cfg_rvalid`` by 8.8 ps. That is why the slice was
rebudgeted from flat timing (rebudget-1); the first set is given for
reference only. Across the pins, flat slack in those runs is at least +85.3
ps (setup) and +35.1 ps (hold) at each instance. ``check-port-budget``
reads the same spine on sign-off's parasitics (section 3).

5. Port reference of the rebuilt top
====================================

The ``clk`` register that the sign-off command's SDC helper took as the
top's port reference in each corner's functional timing run of the ECO'd
top (read from the constraints as that run applied them), and its clock
arrival, late and early in ps, read in a separate timing session of each
corner on that run's layout, parasitics and constraints, are:

======  ==============================================  ======  ======
Corner  Reference register                              Late    Early
======  ==============================================  ======  ======
SS      ``u_dispatch.spine_data[508]``                  441.1   386.3
TT      ``u_merge.gen_lane[5].u_lane.west_skid[5]``     328.0   287.7
FF      ``u_merge.gen_lane[49].u_lane.out_skid[2]``     264.6   230.2
======  ==============================================  ======  ======

The integration notes give them beside release 1.1's.

6. Not checked
==============

* The decks ran once on each top of this build, on the windows that the
  sign-off command draws. No other draw was made.
* The release runs shared the machine with the runs of make and with a
  rebuild of another build folder, so their times are not those of a quiet
  machine.
* The ECO's log and the flow's flat runs use the flow's extraction; the
  budget and flat checks use the sign-off command's.
* The spine power's subtraction takes the slice's own sign-off figure for
  each instance; the four instances' own activity at the top was not read
  apart.

7. After the build
==================

After the release build, the router's own check of the routed wiring moved
from ``flow/slice/route.tcl``, ``flow/top/route.tcl`` and
``eco/top_timing.tcl`` into a hook under ``tools/hooks/`` (6b98c07,
33999e5), so that those scripts keep to OpenROAD's commands. The main build
was then remade from the slice's route on (``make gds-eco gds views-slice``,
10:50 to 11:09 UTC, beside the release runs). It wrote the same slice,
routed top and ECO'd top (``final.odb``, DEF, netlist and GDS) and the same
slice views as this build, by SHA-256, and each log read 0 wiring faults.
``.ci/run`` passed on a clean clone of aa45c03 with this change applied.
Release 1.2's commit holds the earlier form of the three scripts.

