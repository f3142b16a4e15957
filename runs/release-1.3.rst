.. -----------------------------------------------------------------------------
.. release-1.3.rst : release 1.3, the macros' clocks gated
.. -----------------------------------------------------------------------------

======================================================
Release 1.3: the macros' clocks gated, from one commit
======================================================

Release 1.3 is built from commit 34b8b91, and the commit that adds this
record is tagged ``release-1.3``. It changes only the run records, the
README, the specification and the integration notes, none of which a build
step reads. A fresh clone of 34b8b91, with an empty build folder and an
empty HOME, ran ``make -j2 signoff`` once, from 2026-12-25 16:26:25 to
18:32:15 UTC (2 h 6 min), at that one commit from start to end. The
environment held only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE, LANG, TERM and
HOME. That rebuilds both levels from the RTL, applies the top's timing ECO,
runs the sign-off command on the slice, on the routed top and on the ECO'd
top, gathers the hand-off set and runs the own checks. make ended with exit
status 2, because the own check ``check-clock`` fails at the top (section
4); every other step passed. Beside the runs of make, ``signoff run
signoff/NAME.toml --release`` judged each level on the same build, each with
its own ``--out``. The slice's ran from 16:28:35 to 17:37:11 (``-j 3``).
The tops' release runs began after make's run of the slice had passed,
since their levels check reads it. The first two, started at 17:02:06 and
17:12:06 beside make's two top runs, were ended by the kernel's
out-of-memory killer at 17:15 and 17:26: four top sign-offs at once need
more than the machine's 48 GB, each taking up to 10.5 GB in its main
process. A restart of the ECO'd top's at 17:30 ended the same way at 17:48.
They were then started one at a time as make's runs left room, with their
out-of-memory score raised so that the kernel would end them and not make's
runs: the ECO'd top's at 18:02:58 and the routed top's at 18:24:42 (``-j 4``
each).

The design is release 1.2's with every macro clocked through a clock gate of
its own (2dec4ee), for the power record of power-1, and the flow that places
those gates and builds the slice's tree to 15 ps (gate-place-1). Release 1.3
is **not signed off**. The slice gave SIGNOFF PASS in both runs. Both tops
gave SIGNOFF OPEN in the runs of make, with drc open on the two M4 rules that
stand in ``signoff/pending`` with a tool reason. Their release runs, whose bars
allow nothing open, are given in section 7. The last lines were::

    SIGNOFF PASS rqp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rqp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)
    SIGNOFF OPEN rqp_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN rqp_top_eco (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL rqp_top_eco (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults    (--release)

Both open rows have the counts of every earlier top, at both tops::

    fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm' at (196.44, 30.02) in rqp_top ...
    fail rule/M4.W.3: 2582 of 'M4 vertical width may not be an even integer multiple ...' at (194.72, 31.95) in rqp_top ...

The record check compared every figure with ``runs/signoff.csv``, which the
working build of 9870ce8 had written, at all three levels. 34b8b91 adds only
that file and the pending list to 9870ce8, and no build step reads either. The sign-off lines are in ``release-1.3/signoff.txt``.

.. image:: release-1.3.png
   :width: 800

The ECO'd top of this build is shown above.

1. The build
============

The clone's slice (``final.odb`` a8155c5f..., DEF, netlist and GDS; its
abstract, three timing views and parasitics; both synthesized netlists),
routed top (``final.odb`` 2f37105d..., DEF, netlist and GDS) and ECO'd top
(``final.odb`` 38fc248d..., DEF, netlist and GDS) have the SHA-256 sums of
the working build of 9870ce8, from which gate-place-1 and
``runs/signoff.csv`` were read. The ECO's log read::

    start: worst slack max 5.19
    start: worst slack min 9.64
    round 1: worst slack max 20.65
    round 1: worst slack min 10.22
    wiring faults: 0
    cells added 15, resized 4, moved unresized 0, removed 0

The ECO started with every end met on the flow's extraction, and its 15
repeaters and 4 resized cells serve its own 10 ps setup margin; it padded no
hold end. The macro gates were placed by the tree steps as gate-place-1
gives (every gate on its leaf; the register files' clocks -1.0 to +1.7 ps
and the page SRAMs' -2.7 to +4.4 ps from the registers' mean at SS).

2. Power
========

The power at the workload by group, from ``flow/power_groups.py`` on the
sign-off runs of make (``release-1.3/power_slice.txt`` and
``release-1.3/power_top.txt``), is given below in mW at TT beside release
1.2's (power-1). The spine is the ECO'd top's own cells and page SRAMs, and
the top counts each slice at its own run's figure.

================================  =========  =========  =========  =========  =========  =========
Group                             Slice 1.2  Slice 1.3  Spine 1.2  Spine 1.3    Top 1.2    Top 1.3
================================  =========  =========  =========  =========  =========  =========
Macro clock pins                     32.280      1.001     10.760      0.883    139.880      4.887
Macro data pins                       0.003      0.003      0.034      0.031      0.047      0.043
Macro leakage                         0.773      0.773      0.516      0.516      3.609      3.608
Sign-off allowance per macro         18.000     18.000     20.000     20.000     92.000     92.000
Register clock pins (estimate)        1.331      1.333      9.615      9.619     14.941     14.951
Registers, rest                       0.369      0.371      1.449      1.514      2.927      2.998
Clock tree (buffers and gates)        0.978      0.903      5.306      5.445      9.217      9.057
Other logic                           0.548      0.506      5.136      5.228      7.328      7.252
Leakage of all but macros             0.008      0.010      0.016      0.014      0.047      0.054
Total (``power_mw``)                 54.291     22.900     52.831     43.251    269.996    134.851
================================  =========  =========  =========  =========  =========  =========

Against the targets of this release: the slice draws 22.900 mW (at most 40.0),
the spine 43.251 mW (at most 47.0), of which its clock tree 5.445 mW, and the
top 134.851 mW (at most 210). The macros' clock pins fell from 139.9 to 4.887 mW
over the top, since each now toggles only in the cycles in which its port
works (2 to 8.5% of them, power-1). The gates' own power is in the clock
tree's group: 5 uW for the 12 of a slice and 9 uW for the 4 of the top
(gate-place-1). The allowance that sign-off adds for each macro stays.

The busy slice is the slice's sign-off power over 1,130 to 1,490 ns of the
workload, in which ``u_slice0`` takes 64-byte packets at one a cycle, by the
same configuration with only that window set
(``signoff/rqp_slice_busy.toml``, ``--only power``). Release 1.2 drew 68.67 mW
there and this build 52.92 mW, so the gates save 15.8 mW in busy cycles, and
31.4 mW over the whole workload, most of whose cycles leave the slice idle.
The busy window was run on the working build of 9870ce8, whose slice has
the sum of this build's (section 1), and not in the clone.

3. Figures against release 1.2
==============================

The main figures of the sign-off runs of make are given below beside those
of release 1.2.

=============================  ==============  ==============  ==============  ==============
Figure (sign-off)              Slice 1.2       Slice 1.3       ECO'd top 1.2   ECO'd top 1.3
=============================  ==============  ==============  ==============  ==============
Verdict                        PASS            PASS            OPEN (drc)      OPEN (drc)
Verdict, ``--release``         PASS            PASS            FAIL (drc)      FAIL (drc)
Setup slack, SS                +24.8 ps        +54.7 ps        +23.57 ps       +47.25 ps
Hold slack, FF                 +13.7 ps        +10.0 ps        +6.23 ps        +9.89 ps
Setup / hold, routed top       n/a             n/a             +21.17 / +7.13  +47.25 / +9.88
Clock latency, SS              210 ps          226 ps          414 ps          394 ps
Skew, SS (``check-clock``)     20.3 ps         12.9 ps         24.5 ps         35.9 ps
Power at the workload          54.3 mW         22.9 mW         270.0 mW        134.9 mW
Spine power (top less slices)  n/a             n/a             52.8 mW         43.3 mW
Spine clock tree power         n/a             n/a             5.31 mW         5.45 mW
Static drop (worst rail)       0.46%           0.23%           2.22%           1.58%
Routed cells                   27,610          27,910          38,787          37,406
Cell area                      4,907.8 um2     4,922.8 um2     6,417.5 um2     6,398.5 um2
Wire length                    0.248 m         0.242 m         1.064 m         1.071 m
Mutants caught                 29 of 30, 20    29 of 30, 20    29 of 30, 19    29 of 30, 19
                               of 20 control   of 20 control   of 20 control   of 20 control
=============================  ==============  ==============  ==============  ==============

The spine's power is the top's figure less its four slices at their own
figure: 134.851 - 4 x 22.900 = 43.25 mW, of which the spine's clock tree
takes 5.45 mW (the top's ``clock_power_mw``). The routed top and the ECO'd
top read the same setup slack on sign-off's parasitics; the ECO's 15 cells
serve its own margin on the flow's extraction. The static drop at the top
is 1.58% on VDD and 1.29% on VSS, and summed over both levels 1.80% and
1.53% (``check-ir-sum``), against 2.43% and 2.64% in release 1.2: the
slices draw 31 mW less each.

The added cells by kind, from ``make report-cell-kinds`` on the ECO'd top and
the slice of the clone (``release-1.3/cell_kinds.txt``), against release
1.2's:

==========================  =========  =========  =========  =========
Kind                        Top 1.2    Top 1.3    Slice 1.2  Slice 1.3
==========================  =========  =========  =========  =========
Synthesized                 27,470     27,321     22,404     22,529
Hold buffers                +2,037     +884       +973       +1,101
Setup repair repeaters      +4,162     +3,677     +1,985     +1,829
Design repair buffers       +3,040     +3,357     0          0
Input port buffers          +682       +682       +720       +720
Output port buffers         +825       +825       +814       +814
Clock tree buffers          +502       +560       +322       +503
Tie cells                   +117       +117       +418       +418
Remapped gates              +19        +36        +101       +138
Removed from synthesis      -67        -53        -127       -142
Routed                      38,787     37,406     27,610     27,910
Taps                        5,194      5,194      2,071      2,071
==========================  =========  =========  =========  =========

The routed cells are within 2% of release 1.2's at both levels (the slice
1.1% above, the top 3.6% below), and the top's hold buffers fell to 884
against the 2,361 allowed. The slice's tree, built to 15 ps, has 181 more
clock buffers. The design as placed, four slices and the top, holds 149,046
cells without taps and fill and 162,524 with its 13,478 taps.

4. Own checks
=============

``make signoff`` ran the own checks on the slice and the ECO'd top. Every
own check passed but ``check-clock`` at the top, and each of the 14 bad
inputs failed as it must. Their result lines are in
``release-1.3/own_checks.txt``; the main figures are below.

==============================  ===============================================================
Check                           Result
==============================  ===============================================================
``check-xprop``                 ready 259.5 ns after the release, 1,481 samples, none unknown
``check-cells``                 22,529 and 27,321 synthesized, 27,910 and 37,406 routed
``check-slvt``                  0% SLVT at both levels
``check-scan-slice``            2 chains of 4,259 flops, 0 wrong or unknown bits
``check-scan-top``              12 chains, 10,247 flops, 0 wrong or unknown bits
``check-clock``                 **fails at the top**: skew 35.9 / 30.5 ps (SS / FF) over the
                                flow's 25 ps bound; slice 12.9 / 13.9 ps; slice registers
                                +13.9 to +24.0 ps from the top's mean at SS
``check-ir-sum``                1.804% on VDD, 1.528% on VSS, against 3%
``check-nested-drc``            42 and 2,582 markers, all within a register file
``check-flat-timing``           inside +73.2 / +10.1 ps, pins >= +130.8 / +38.5 ps, top +47.2
                                / +9.9 ps (setup SS / hold FF, functional mode)
``check-port-budget-routed``    416 figures within their budgets before the ECO
``check-port-budget``           416 within after the ECO
==============================  ===============================================================

The skew miss stands in ``signoff/pending`` as ``skew-top``, with what was
tried (gate-place-1). Sign-off's own clocks check, which bounds the port
registers, passed at both tops (13.4 ps from their mean at most).

5. Hand-off set
===============

``make handoff`` gathered the set in ``build/handoff``; its MANIFEST, which
that rule writes, is copied as ``release-1.3/MANIFEST.txt``. Both levels are
rebuilt: the slice's files are this build's (``rqp_slice.odb`` a8155c5f...,
``rqp_slice.gds`` ee185dc5...) and so are the top's (``rqp_top.odb``
38fc248d..., ``rqp_top.gds`` 2b82688f...).

``port_figures.txt`` (copied as ``release-1.3/port_figures.txt``, written by
``flow/slice_budget.py``) gives the spine's delay at each slice pin, worst
bit, at all four instances, beside both budget sets, from the flat runs of
``make flat-top`` on the flow's extraction. No figure exceeds either set:
the rebuilt spine now also keeps to the first budgets (60/40), which six
ports exceeded in release 1.2. The first set is still given for reference
only; the slice is signed off with the rebudgeted one. Across the pins,
flat slack in those runs is at least +122.5 ps (setup) and +38.9 ps (hold)
at each instance.

6. Not checked
==============

* The decks ran once on each top of this build, on the windows that the
  sign-off command draws. No other draw was made.
* The release runs shared the machine with the runs of make, and for part of
  the time with a run of ``.ci/run`` on another clone, so their times are
  not those of a quiet machine.
* The busy window's power was read on the working build, not in the clone.
* The top's skew over the flow's bound (``skew-top`` in
  ``signoff/pending``) has no cause found; gate-place-1 says what was read.

7. Release runs of the tops
===========================

The ECO'd top's release run, restarted at 18:02:58 after the out-of-memory
ends told above, ended at 19:24:29 with SIGNOFF FAIL on drc alone, the two
rows that stand in ``signoff/pending`` with a tool reason and that its
release bars do not allow open; the other 30 checks passed, the record
check among them (19 of 19)::

    FAIL  drc          3 of 5 items passed, 4878 s
            fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm' at (196.44, 30.02) in rqp_top ...
            fail rule/M4.W.3: 2582 of 'M4 vertical width may not be an even integer multiple ...' at (194.72, 31.95) in rqp_top ...
    SIGNOFF FAIL rqp_top_eco (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults

The routed top's release run, restarted at 18:24:42, had passed every check
it had reached (mutants included) and was still in drc at 19:33, when this
record was closed; it has no verdict here. The routed top's run of make gave
SIGNOFF OPEN with the same two drc rows, and the hand-off carries the ECO'd
top.
