.. -----------------------------------------------------------------------------
.. release-1.4.rst : release 1.4, slot order and completion rate mended
.. -----------------------------------------------------------------------------

=====================================================================
Release 1.4: slot order and completion rate mended, one commit
=====================================================================

Release 1.4 is built from commit 2081a42, and the commit that adds this
record is tagged ``release-1.4``. That commit changes the run records, the
README and the integration notes, which no build step reads. A fresh clone
of 2081a42, with an empty build folder and an empty HOME, ran ``make -j2
signoff`` once, from 2026-12-26 09:37:57 to 10:22:57 UTC (45 min), at that one commit
from start to end. The environment held only PATH, FLOW_HOME, PDK_ROOT,
PYTHON_EXE, LANG, TERM and HOME. That rebuilds both levels from the RTL,
applies the top's timing ECO, runs the sign-off command on the slice, on the
routed top and on the ECO'd top, gathers the hand-off set and runs the own
checks. make ended with exit status 0. Beside the runs of make,
``signoff run signoff/NAME.toml --release`` judged each level on the same
build, each with its own ``--out`` (section 8).

The design is release 1.3.1's with the RTL mended in two faults
(runs/completion-1.rst): configuration slots wait for the beats that the
ingress held when the access reached the core, the slice's completion queue
freezes only when it will be full, and the top tags a completion without
the writes handed over in its own cycle and the two before it. The RTL is
frozen at d72c14c. The testbench gained the cases that showed the faults
(8fad20a), and the top's limits the goal
``bench_ingress_permille_many_queues`` (min 1000). The flow, constraints,
budgets, margins, uncertainties and OCV are unchanged, and both levels were
laid out again by it.

The slice gave SIGNOFF PASS in both runs. Both tops gave SIGNOFF OPEN in the
runs of make, with drc open only on the two M4 rules that stand in
``signoff/pending`` with a tool reason. Every other check passed. Under the
release bars, which allow nothing open, those two rows fail. The last lines
were::

    SIGNOFF PASS rqp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rqp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)
    SIGNOFF OPEN rqp_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN rqp_top_eco (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL rqp_top_eco (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults    (--release)
    SIGNOFF FAIL rqp_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults    (--release)

The two open rows, at both tops::

    fail rule/M4.S.2: 58 of 'Min. horizontal spacing between M4 : 40nm' at (196.44, 30.02) in rqp_top ...
    fail rule/M4.W.3: 2608 of 'M4 vertical width may not be an even integer multiple ...' at (194.72, 31.95) in rqp_top ...

The deck ran on 179 of the die's 891 windows and found 58 and 2,608
markers, as in release 1.3.1. The own check ``check-nested-drc`` places all
of them on a register file inside a slice. The record check compared every
figure with ``runs/signoff.csv``, which ``make signoff-record`` wrote on a
build of the same sources and 2081a42 commits: 21 of 21 at the slice and 22
of 22 at each top. The sign-off lines are in
``release-1.4/signoff.txt`` (written by ``release-1.3.1/excerpts.sh``).

.. image:: release-1.4.png
   :width: 800

The ECO'd top of this build is shown above.

1. The build
============

The layout of both levels is the same, file for file, as that of the
working build on which the sign-off record was written: the synthesized
netlists, the routed and ECO'd DEFs, the GDS, the slice's LEF and timing
views and the top's routed netlist have equal SHA-256 sums (slice
``final.gds`` 1a8857ee..., top ``eco/final.gds`` 9c31f284...). The
hand-off MANIFESTs of the two builds differ only in the sum of
``port_figures.txt``, whose first line names the commit of the checkout. The
flow's own figures of the top are given below.

==========================  ===============  ===============
Stage of the top            Release 1.3.1    Release 1.4
==========================  ===============  ===============
Synthesized cells           27,321           27,305
Placed cells (spine)        --               35,285
Tightest gcell, placement   --               129%
Routed, setup (flow)        --               +3.6 ps
Routed, hold (flow)         --               +10.0 ps
ECO                         1 cell resized   7 cells resized
Detailed route              0 violations     0 violations
==========================  ===============  ===============

The completion holds keep four entries of 141 bits each, so the top's
size and placement stayed those of release 1.3.1 within 1%. The trials
that added entries instead are in runs/completion-1.rst.

2. Figures against release 1.3.1
================================

The figures of sign-off and the own checks are given below, the top's from
the ECO'd top.

=======================================  =================  =================
Figure                                   Release 1.3.1      Release 1.4
=======================================  =================  =================
Setup at SS, slice / top                 +54.7 / +24.7 ps   +63.5 / +40.5 ps
Hold at FF, slice / top                  +10.0 / +8.8 ps    +9.0 / +9.1 ps
``check-clock`` top, SS / FF             20.0 / 20.9 ps     20.4 / 23.1 ps
``check-clock`` slice, SS / FF           12.9 / 13.9 ps     14.7 / 12.0 ps
Slice registers from the top's mean, SS  +12.3 to +16.4 ps  +12.1 to +20.7 ps
Same, FF                                 +8.0 to +10.0 ps   +7.9 to +16.9 ps
Sign-off ``clock_skew_ns``, top          19.7 ps            23.6 ps
Clock slew at the top (TT)               40.8 ps            42.4 ps
Flat setup across the pins (SS)          >= +124.6 ps       >= +100.8 ps
Flat hold across the pins (FF)           >= +38.6 ps        >= +35.0 ps
Flat setup / hold inside the slice       +73.2 / +10.1 ps   +72.4 / +8.9 ps
Power, slice / spine / top               22.9 / 43.1 /      22.7 / 42.2 /
                                         134.7 mW           132.9 mW
Clock tree power, top                    5.64 mW            5.32 mW
IR drop sum, VDD / VSS                   1.77 / 1.49%       1.70 / 1.43%
Synthesized cells, slice / top           22,529 / 27,321    22,149 / 27,305
Routed cells, slice / top                27,910 / 36,646    27,407 / 36,954
Hold buffers, top                        783                793
Design repair buffers, top               3,549              2,848
``bench_ingress_permille_many_queues``   986                1000
``bench_max_first_write_latency``        11 (old probe)     11
Mutants, top / slice                     29+19 / 29+20      29+19 / 29+20
Coverage, top lines / branches           99.8 / 99.8%       99.8 / 99.8%
=======================================  =================  =================

The spine's power is the top's less four slices. The top's skew by
``check-clock`` rose at FF from 20.9 to 23.1 ps against the flow's 25 ps
bound, with no change to the clock tree's scripts. The two surviving
mutants of the top are those of runs/mutants-1.rst (12 and 95), and the
slice's survivor is the macro clock gate's test enable, none of them
observable at the ports.

3. Clock trees, cells and power
===============================

The top's clock root stands at (129.9, 137.7) um, 30.2 um west and 3.6 um
north of the die centre (``cts.log``). At the tree step the page SRAM gates
are ICGx8DC cells with no buffer behind them, and ``u_page1``'s gate an
ICGx3 one level nearer the root, -5.6 to +3.1 ps from the registers' mean
at SS and -2.0 to +2.0 ps at FF. The slice's 12 register file gates are
ICGx1 to ICGx4 cells, each with a BUFx12, -1.0 to +2.6 ps from the mean at
SS and -2.6 to +1.3 ps at FF. The routed slice's registers read a mean of
246.3 ps at SS and 141.2 ps at FF (``check-clock``). The tree readings by
stage are in ``release-1.4/clock_read.txt`` (``flow/clock_read.tcl``).

Synthesis gives the top 27,305 cells with 10,258 registers, of which the
seven merge stages hold 4,452 and the four completion holds 2,336, and the
slice 22,149 cells with 8,518 registers. Placement holds 35,285 cells at the
top and 25,615 in the slice. Layout adds 9,732 cells to the top and 5,408
to the slice, and removes 83 and 150 (``release-1.4/cell_kinds.txt``). The
design as routed holds 146,582 cells without taps and fill and 160,060
with the 13,478 taps.

Power on the workload's activity, split by ``flow/power_groups.py``
(``release-1.4/power_slice.txt``, ``release-1.4/power_top.txt``): the slice
draws 22.67 mW, of which its register files take 19.64 mW, the top 132.88
mW, and the spine 42.20 mW, of which its clock tree takes 5.32 mW. The
seven ``u_merge`` clock gates of runs/release-1.3.1.rst, section 8, still
never close, and 3,642 registers run at the full rate (about 4.4 mW,
estimate).

4. Own checks
=============

All own checks passed in make's run, and each of the bad inputs failed as
it must. The results are given below (``release-1.4/own_checks.txt``).

==============================  ===============================================================
Check                           Result
==============================  ===============================================================
``check-xprop``                 ready 259.5 ns after the release, 1,481 samples, none unknown
``check-cells``                 22,149 and 27,305 synthesized, 27,407 and 36,954 routed
``check-slvt``                  0% SLVT at both levels
``check-scan-slice``            2 chains of 4,259 flops, 0 wrong or unknown bits
``check-scan-top``              12 chains, 10,258 flops of the top, 0 wrong or unknown bits
``check-clock``                 top 20.4 / 23.1 ps (SS / FF) against 25, slice 14.7 / 12.0 ps
``check-ir-sum``                1.696% on VDD, 1.427% on VSS, against 3%
``check-nested-drc``            58 and 2,608 markers, all within a register file
``check-flat-timing``           inside +72.4 / +8.9 ps, pins >= +100.8 / +35.0 ps, top +39.3
                                / +9.1 ps (setup SS / hold FF, functional mode)
``check-port-budget-routed``    416 figures within their budgets before the ECO
``check-port-budget``           416 within after the ECO
==============================  ===============================================================

5. Added cells
==============

``make report-cell-kinds`` and ``make report-cell-causes`` were run on this
build (``release-1.4/cell_kinds.txt``, ``release-1.4/cell_causes_func_slow.txt``).
The top keeps every kind of added cell at or under release 1.1's count but
the design repair buffers (2,848 against 945) and the input port buffers
(682 against 656), so the ``cells-kinds`` row stays in ``signoff/pending``
with these counts. Every design repair buffer is a slew repair buffer
(``load_slew``), and 1,667 of them lie on the nets across a slice edge
(2,099 in release 1.3.1).

6. Hand-off set
===============

``make handoff`` gathered the set in ``build/handoff``. Its MANIFEST, which
that rule writes, is copied as ``release-1.4/MANIFEST.txt``. Both levels'
files are this build's, since the slice's RTL changed.

7. Not checked
==============

* The decks ran once on each top of this build, on the windows that the
  sign-off command draws. Other draws were not run.
* The protocol models (``make model``) were not run again. They read no
  RTL, and the mends change none of the rules that they hold (a
  completion still waits for every write of its packets).
* The integration notes were brought to this build's figures (sections
  named in their opening), and ``release-1.4/clock_read.txt``,
  ``power_slice.txt``, ``power_top.txt`` and ``port_reference.txt`` were
  written, on the working build, whose layout and views have the same sums
  as this build's (section 1).

8. Release runs
===============

Each release run used the build folder of make's run and its own
``--out`` (``build/signoff_release/NAME``), in the same environment. The
slice's ran from 09:56 to 10:19 UTC at ``-j 3`` beside make's two top
sign-offs, with a raised OOM score so that it and not make's runs would be
ended if memory ran short. The two tops' ran side by side from 10:26 to
10:55 UTC at ``-j 6``, after make had ended. The slice gave SIGNOFF PASS.
Both tops gave SIGNOFF FAIL on the two drc rows alone, which the release
bars do not allow open, with every other check passing (30 at the ECO'd
top, 29 at the routed top, whose configuration freezes nothing).

Release 1.4 is therefore not signed off, on the sign-off command's drc of
the register files inside the slices at the top, which ``check-nested-drc``
stands in for.
