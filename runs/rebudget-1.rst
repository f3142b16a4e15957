.. -----------------------------------------------------------------------------
.. rebudget-1.rst : slice ports rebudgeted from flat timing, both levels rebuilt
.. -----------------------------------------------------------------------------

=============================================================
Rebudget 1: slice ports from flat timing, both levels rebuilt
=============================================================

The slice's port budgets were taken from flat timing of the routed design of
runs/signoff-2.rst, the slice was rebuilt on them with its outline and pins
frozen, the top was rebuilt on that slice, and flat timing was run again in
both modes. One slice change followed from its sign-off (section 3). The
figures below are the flow's own (``make views-slice gds final gds-top
flat-top views-top``, at commit 04d5ab8 for the build after the fix).

.. image:: rebudget-1.png
   :width: 800

1. Flat reference
=================

Flat timing of run 2 counted the top's ports from the mean clock arrival of
all 44,257 registers, and 34,096 of them are the slices'. The slices'
registers arrive earlier than the top's (394 to 401 ps against 414 ps at SS,
234 to 236 ps against 242 ps at FF), so the top's ports were timed from a
reference 13.0 ps (SS) and 5.8 ps (FF) earlier than in the top's own session,
which sees the slices as macros. The flat runs and the own flat check now
name the register nearest the mean of the top's own registers before the
constraints are read, and the top's port budget helper takes it. On run 2's
layout, flat hold at FF rose from +2.8 to +11.8 ps, against +15.1 ps in the
top's own session. The top's hold repair margin is set from that result,
10 ps in place of 15 ps (``flow/top/settings.tcl`` gives the sums).

2. Spine figures and budgets
============================

For every slice pin of every instance, the flat runs write the arrival at the
slice's input buffer, or the required time at the input of its output buffer,
against that instance's own mean register arrival (``flat_MODE_CORNER_ports.txt``).
``flow/slice_budget.py`` turns them into input and output delays, takes the
worst of the four instances for each port bus, adds 50 ps to the latest and
takes 20 ps from the earliest, and writes ``constraints/rqp_slice_budget.sdc``
and ``signoff/rqp_slice_ports.toml``. The specification (section 10.4) gives
the table.

On run 2's layout the spine took 199 to 334 ps of ``hw_ready``, which the
first budget put at 600 ps. The slice's worst path of run 2, ``hw_ready``
into the write skid's counter at +16.0 ps, had spent 354 ps inside the slice
against a spine that used at most 334 ps. The budget is now 385 ps. The
other way, the spine took up to 689 ps of ``in_page``, 668 ps of
``in_data``, 694 ps of ``in_ready``, 707 ps of ``scan_out`` and 721 ps of
``hw_valid``, over the first 600 ps, because the top is built against the
slice's timing view and took what the slice left. Read against the new table,
the routed slice of run 2 missed setup by 33.6 ps (``scan_out``), 30.5 ps
(``hw_valid``) and 11.2 ps (``in_ready``), and met hold everywhere.

3. Slice sign-off and the north strap
=====================================

The rebuilt slice met the new table at routing, but its first sign-off run
read 0.595% of static drop on VDD and 0.560% on VSS against the slice's 0.5%,
at a clock leaf buffer at (47.79, 75.33) um. Run 2 had read 0.41% at a leaf
buffer in the same place. The voltage map showed every register-file channel's
top row at about twice the drop of the row below: the last M6 strap pair of
the 5.4 um pitch lies at 72.18 um, so the top 4.8 um of the core were fed only
down the 0.12 um M5 straps. A further M6 pair now runs along the north core
edge at 75.68 and 76.06 um (commit 04d5ab8). Placement, tree and timing of
the slice came out as before the strap. The sign-off of the rebuilt design is
runs/signoff-3.rst.

4. Results
==========

The figures before and after are compared below. Slack is from the flow's
extraction, setup at SS and hold at FF, except where it says sign-off.

=======================================  ====================  ====================
Figure                                   Run 2 (first budget)  Rebudgeted
=======================================  ====================  ====================
Slice setup, slice alone                 +16.0 ps (sign-off)   +14.0 ps
Slice hold, slice alone                  +12.9 ps (sign-off)   +12.6 ps
Top setup, top alone                     +64.7 ps              +50.2 ps
Top hold, top alone                      +15.1 ps              +10.1 ps
Flat setup, worst                        +46.1 ps              +18.0 ps (inside)
Flat hold, worst                         +11.8 ps (1)          +9.5 ps (top)
Slice cells, synthesized / routed        22,308 / 28,238       22,404 / 27,610
Top cells, synthesized / routed          27,470 / 42,048       27,470 / 43,217
Slice hold buffers                       2,180                 973
Top hold buffers                         4,421                 4,683
=======================================  ====================  ====================

(1) With the top's own port reference of section 1.

The flat slack of each instance is given below in ps (func mode; shift mode
reads the same hold and over 5.5 ns of setup).

========================  ========  ========  ========  ========
Paths                     u_slice0  u_slice1  u_slice2  u_slice3
========================  ========  ========  ========  ========
Run 2, setup across pins  86.3      83.4      114.5     82.7
Run 2, setup inside       46.1      46.1      46.1      46.1
Run 2, hold across pins   40.4      36.7      32.7      37.7
Run 2, hold inside        13.2      13.2      13.2      13.2
Rebudgeted, setup across  117.7     114.7     97.1      115.7
Rebudgeted, setup inside  18.0      18.0      18.0      18.0
Rebudgeted, hold across   40.0      36.1      41.2      33.0
Rebudgeted, hold inside   14.4      14.4      14.4      14.4
========================  ========  ========  ========  ========

The hold repair moved out of the slice: the input budgets now give the spine's
earliest arrival (25 to 80 ps) in place of 0, and the slice's hold buffers fell
from 2,180 to 973 while the top's rose from 4,421 to 4,683. The layout adds
the cells below to each level, from ``make report-cell-kinds``.

=========================  =======  =========
Kind                       Top      Slice
=========================  =======  =========
Synthesized                27,470   22,404
Hold buffers               +4,683   +973
Setup repair repeaters     +8,189   +1,985
Design repair buffers      +945     0
Port buffers               +1,481   +1,534
Clock tree buffers         +563     +322
Tie cells                  +117     +418
Remapped gates             +56      +101
Removed from synthesis     -287     -127
Routed                     43,217   27,610
=========================  =======  =========

The routed counts leave out the top's 5,194 taps and the slice's 2,071, and
the fill.

Correction (2026-12-25): this record first said that the taps were in the
routed counts. ``report-cell-kinds`` counts standard cells without taps, fill
and decap, and the routed DEFs of release 1.1, which hold the same 43,217 and
27,610 cells, list the taps besides them.

The spine's figures of the rebuilt design against the committed budgets are
in ``port_figures.txt`` of the hand-off set. Seven lie beyond them (each
also in shift mode): ``in_page`` arrives 2.4 and 3.1 ps after its 740 ps
budget at ``u_slice0`` and ``u_slice1`` and 0.4 ps before its 80 ps minimum
at ``u_slice2``, and four slice outputs (``cfg_rdata`` at ``u_slice3``,
``cfg_rerr``, ``cpl_data`` and ``cpl_valid`` at ``u_slice2``) leave the spine
0.9 to 95.6 ps more than their budgets. The rebuilt top used what the
rebuilt slice left, as in section 2; flat timing still meets across every
instance's pins by 97.1 ps (setup) and 33.0 ps (hold).

``scan_en`` reaches the scan-enable pins at most 520.1 ps after its port at
SS in the top, and 421.9 to 470.3 ps in the slices (flat, ``enable`` run),
against 5,970 ps that shift mode leaves after the 4 ns port budget and the
setup uncertainty.

5. Not checked
==============

* The budgets are per port bus, the worst bit of the worst instance. Per-lane
  budgets were not made.
* The first and rebudgeted figures come from the flow's extraction. The own
  flat check in ``make signoff`` reads the sign-off's parasitics
  (runs/signoff-3.rst).
* Every figure into or out of the page SRAMs and the register files rests on
  their typical-only views and is an estimate.
