.. -----------------------------------------------------------------------------
.. release-1.3.1.rst : release 1.3.1, the top's clock tree within its bound
.. -----------------------------------------------------------------------------

==================================================================
Release 1.3.1: the top's clock tree within its bound, one commit
==================================================================

Release 1.3.1 is built from commit 6984207, and the commit that adds this
record is tagged ``release-1.3.1``. That commit changes the run records, the
README, the specification and the integration notes, which no build step
reads, and the pending list, from which it removes the ``skew-top`` row of
the own check ``check-clock`` (section 6) and in whose two ``rqp_top`` drc
rows it adds this build's marker counts; the sign-off command reads that
list, and its verdicts below were given with the list of 6984207. A fresh clone of
6984207, with an empty build folder and an empty HOME, ran ``make -j2
signoff`` once, from 2026-12-25 23:35:27 to 2026-12-26 00:29:02 UTC (54
min), at that one commit from start to end. The environment held only PATH,
FLOW_HOME, PDK_ROOT, PYTHON_EXE, LANG, TERM and HOME. That rebuilds both
levels from the RTL, applies the top's timing ECO, runs the sign-off command
on the slice, on the routed top and on the ECO'd top, gathers the hand-off
set and runs the own checks. make ended with exit status 0: every own check
passed. Beside the runs of make, ``signoff run signoff/NAME.toml --release``
judged each level on the same build, each with its own ``--out`` (section
11).

The design is release 1.3's: the RTL frozen at 2dec4ee, the testbench, the
slice's layout, the budgets, margins, uncertainties and OCV are unchanged.
The top's tree step and global route now estimate clock wire by the kit's
extraction rules, and each page SRAM's clock gate and the buffer behind it
are sized by the worse of SS and FF (c3311d5, for the causes that
clock-top-1 names). The locked limits give ``cells`` as the corrected plan
(22,000 and 27,500), on which the sign-off command's size check passes.

Release 1.3.1 is **not signed off**, on the sign-off command's drc alone.
The slice gave SIGNOFF PASS in both runs. Both tops gave SIGNOFF OPEN in the
runs of make, with drc open only on the two M4 rules that stand in
``signoff/pending`` with a tool reason; every other check passed. Under the
release bars, which allow nothing open, those two rows fail (section 11).
The last lines were::

    SIGNOFF PASS rqp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rqp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)
    SIGNOFF OPEN rqp_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN rqp_top_eco (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL rqp_top_eco (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults    (--release)
    SIGNOFF FAIL rqp_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults    (--release)

The two open rows, at both tops::

    fail rule/M4.S.2: 58 of 'Min. horizontal spacing between M4 : 40nm' at (196.44, 30.02) in rqp_top ...
    fail rule/M4.W.3: 2608 of 'M4 vertical width may not be an even integer multiple ...' at (194.72, 31.95) in rqp_top ...

The deck ran on 179 of the die's 891 windows, as in release 1.3, and found
58 and 2,608 markers where release 1.3 found 42 and 2,582. The own
check ``check-nested-drc`` places all of them on a register file inside a
slice (58 and 2,608 on a box, none elsewhere), as before. The record check
compared every figure with ``runs/signoff.csv``, which sign-off runs with
``--record`` on the working build wrote and b861136 committed, and which
6984207 holds unchanged: 19 of 19 at each top and 18 of 18 at the slice. The sign-off lines
are in ``release-1.3.1/signoff.txt`` (``release-1.3.1/excerpts.sh``).

.. image:: release-1.3.1.png
   :width: 800

The ECO'd top of this build is shown above.

1. The build
============

The clone's slice is byte for byte release 1.3's: every slice file of the
hand-off (``rqp_slice.odb`` a8155c5f..., ``rqp_slice.gds`` ee185dc5...,
its abstract, netlist, constraints, three timing views and parasitics) has
release 1.3's SHA-256 sum, and only the slice's port figures file differs,
since it holds the spine's figures. The routed top (``final.odb``
bc10c988...) and the ECO'd top (``final.odb`` 24a39f85..., ``rqp_top.gds``
d749bd09...) are new. The ECO's log read::

    start: worst slack max 1.17
    start: worst slack min 10.04
    round 1: worst slack max 16.83
    round 1: worst slack min 10.04
    wiring faults: 0
    cells added 0, resized 1, moved unresized 0, removed 0

The ECO started with every end met on the flow's extraction and resized one
cell for its own 10 ps setup margin; it padded no hold end. The route step
added 756 hold buffers and 27 more after detailed routing, 783 in all.

The tree step's log gives the top's root, ``clkbuf_1_0__f_clk``, at 161.4,
127.2 um after two trunk buffers, 1.3 um east and 6.9 um south of the die
centre (release 1.3: 30.6 um west of it), and the builder's skew as 9.4 ps
(16.7 ps in release 1.3). The page SRAM gates, sized by both corners, stood
on their leaves at +0.2 to +5.6 ps from the registers' mean at SS and -5.4
to 0.0 ps at FF, after -4.6 to +0.4 and -9.8 to -0.3 ps as the tree had
placed them:

============================  =========  ==========  ==============  ==============
Gate                          ICG        Buffer      SS, as placed   FF, as placed
                                                     to sized (ps)   to sized (ps)
============================  =========  ==========  ==============  ==============
``u_page_table.u_page0``      ICGx2_R    BUFx8_L     +0.4 to +0.2    -0.3 to -0.0
``u_page_table.u_page1``      ICGx2_L    BUFx4_L     -4.6 to +4.6    -9.7 to -4.7
``u_page_table.u_page2``      ICGx4_L    BUFx4_L     -4.4 to +5.2    -9.8 to -5.4
``u_page_table.u_page3``      ICGx4_L    BUFx4_L     -4.3 to +5.6    -9.7 to -5.1
============================  =========  ==========  ==============  ==============

2. Skew before and after, by cause
==================================

``make report-clock-top`` read the clock tree of this build stage by stage
(on a copy of the clone's build folder; ``release-1.3.1/clock_read.txt``).
The spread over the 10,161 pins that ``check-clock`` bounds, the top's
registers and page SRAM clock pins, is given below in ps beside release
1.3's (clock-top-1). The flow of release 1.3 estimated by the wire values;
that of release 1.3.1 by the rules.

=================================  ===========  ===========  ===========  ===========
Stage                              1.3 SS       1.3 FF       1.3.1 SS     1.3.1 FF
=================================  ===========  ===========  ===========  ===========
Tree step, wire values             15.9         19.6         31.3         28.4
Tree step, rules                   25.3         21.8         18.4         18.0
Global route, wire values          65.7         73.6         42.4         38.0
Global route, rules                34.5         33.9         21.5         17.7
Routed, flow's extraction          35.3         31.9         16.7         19.0
Routed, sign-off parasitics        35.9         30.5         20.0         20.9
ECO'd, sign-off parasitics         35.9         30.5         20.0         20.9
=================================  ===========  ===========  ===========  ===========

By cause (clock-top-1, section 1):

1. Balanced on the wire values alone. Release 1.3's tree was built on an
   estimate that read 15.9 ps and routed at 35.9 ps (SS): routing sped each
   branch by 2.6 to 31.0 ps. This build's tree was built on the rules,
   which read 18.4 ps at the tree step and 20.0 ps routed: routing added
   1.6 ps at SS and 2.9 ps at FF. The same tree read by the wire values
   would have looked like 31.3 ps, so the builder no longer balances
   against an estimate that routing undoes.
2. Global route on the wire values. It read 65.7 ps at SS in release 1.3,
   against 35.9 routed, and hold was repaired on it. On the rules it read
   21.5 ps here. The route step added 783 hold buffers (884 in release
   1.3).
3. The root's place. It followed cause 1 and stands 1.3 um east of the die
   centre, where release 1.3's stood 30.6 um west.
4. The page SRAM gates balanced at SS alone. On sign-off parasitics this
   build's page SRAM clock pins lie +2.3 to +3.7 ps from the top's mean at
   SS and -8.2 to +2.4 ps at FF, all inside the registers' spread, where
   the first trial built on the rules had three of them as the earliest
   pins at FF (-10.2 to -12.1 ps).

On the ECO'd top's sign-off parasitics the earliest pins at SS are
``u_merge`` lane heads under ``clkbuf_leaf_16__14043_`` and
``clkbuf_leaf_17__14043_`` (400.9 ps) and the latest ``u_ingress.head_side``
registers (420.9 ps); at FF the earliest are ``u_merge.held`` registers
(237.5 ps) and the latest ``u_dispatch.spine_side`` registers (258.4 ps).
The slices' registers lie +12.3 to +16.4 ps from the top's mean at SS and
+8.0 to +10.0 ps at FF (release 1.3: +13.9 to +24.0 and +4.1 to +15.5):

============  ==========================  ==========================
Instance      Registers from mean, SS     Registers from mean, FF
============  ==========================  ==========================
``u_slice0``  +16.4                       +10.0
``u_slice1``  +14.3                       +8.4
``u_slice2``  +15.1                       +9.0
``u_slice3``  +12.3                       +8.0
============  ==========================  ==========================

The sign-off command's ``clock_skew_ns`` of the ECO'd top reads 19.7 ps
(33.4 ps in release 1.3) and its ``port_skew_ns`` 10.8 ps (13.4 ps); its
clocks check bounds the port registers only, and passed in both releases.

3. Figures against release 1.3
==============================

The main figures of the sign-off runs of make are given below beside
release 1.3's. The slice's are unchanged, and its column stands once.

=============================  ==============  ==============  ==============
Figure (sign-off)              Slice 1.3 and   ECO'd top 1.3   ECO'd top
                               1.3.1                           1.3.1
=============================  ==============  ==============  ==============
Verdict                        PASS            OPEN (drc)      OPEN (drc)
Verdict, ``--release``         PASS            FAIL (drc)      FAIL (drc)
Setup slack, SS                +54.7 ps        +47.25 ps       +24.65 ps
Hold slack, FF                 +10.0 ps        +9.89 ps        +8.77 ps
Setup / hold, routed top       n/a             +47.25 / +9.88  +24.65 / +8.77
Clock latency, SS              226 ps          394 ps          385 ps
Skew, SS (``check-clock``)     12.9 ps         35.9 ps         20.0 ps
Skew, FF (``check-clock``)     13.9 ps         30.5 ps         20.9 ps
``clock_skew_ns``              n/a             33.4 ps         19.7 ps
Clock slew at a register, TT   26.4 ps         38.3 ps         40.8 ps
Power at the workload          22.9 mW         134.9 mW        134.7 mW
Spine power (top less slices)  n/a             43.3 mW         43.1 mW
Spine clock tree power         n/a             5.45 mW         5.65 mW
Static drop (worst rail)       0.23%           1.58%           1.55%
Routed cells                   27,910          37,406          36,646
Cell area                      4,922.8 um2     6,398.5 um2     6,221.3 um2
Wire length                    0.242 m         1.071 m         1.061 m
Mutants caught                 29 of 30, 20    29 of 30, 19    29 of 30, 19
                               of 20 control   of 20 control   of 20 control
=============================  ==============  ==============  ==============

The top's setup slack fell by 22.6 ps and stays met. Its worst path now
runs from the input port ``desc_valid`` to ``u_desc.count[2]``: the port's
550 ps external delay counts from the reference register's late arrival
(``u_ingress.skid_data[421]``, 411.4 ps), and ``u_desc.count`` is clocked
46.8 ps before that (364.6 ps). With the tree built on the rules, the
register that the constraints refer to and the port's capture register lie
further apart than in release 1.3's tree; the path itself and its budget
did not change. The routed top and the ECO'd top read the same setup and
hold slack on sign-off's parasitics. The clock slew at a register rose by
2.5 ps and stays under the 60 ps limit.

4. Power
========

The power at the workload by group, from ``flow/power_groups.py`` on the
sign-off runs of make (``release-1.3.1/power_slice.txt`` and
``release-1.3.1/power_top.txt``), is given below in mW at TT for the spine
beside release 1.3's. The spine is the ECO'd top's own cells and page
SRAMs, and the top counts each slice at its own run's figure (22.900 mW,
unchanged).

================================  =========  =========
Group (spine)                     1.3        1.3.1
================================  =========  =========
Macro clock pins                      0.883      0.883
Macro data pins                       0.031      0.030
Macro leakage                         0.516      0.516
Sign-off allowance per macro         20.000     20.000
Register clock pins (estimate)        9.619      9.608
Registers, rest                       1.514      1.512
Clock tree (buffers and gates)        5.445      5.643
Other logic                           5.228      4.862
Leakage of all but macros             0.014      0.013
Total                                43.251     43.067
================================  =========  =========

Against the targets: the slice draws 22.900 mW (at most 40.0), the spine
43.067 mW (at most 47.0), of which its clock tree 5.643 mW, and the top
134.669 mW (at most 210). The clock tree draws 0.20 mW more, with 689 tree
buffers where release 1.3 had 560, and the other logic 0.37 mW less, with
fewer setup repeaters and design repair buffers (section 5). The busy
slice's figure, 52.92 mW, is release 1.3's, whose slice this is; it was
not run again.

5. Added cells by kind
======================

The added cells by kind, from ``make report-cell-kinds`` on the ECO'd top
and the slice (``release-1.3.1/cell_kinds.txt``, run on the copy of the
clone's build folder), against release 1.3's:

==========================  =========  =========  ===============
Kind                        Top 1.3    Top 1.3.1  Slice 1.3, 1.3.1
==========================  =========  =========  ===============
Synthesized                 27,321     27,321     22,529
Hold buffers                +884       +783       +1,101
Setup repair repeaters      +3,677     +2,693     +1,829
Design repair buffers       +3,357     +3,549     0
Input port buffers          +682       +682       +720
Output port buffers         +825       +825       +814
Clock tree buffers          +560       +689       +503
Tie cells                   +117       +117       +418
Remapped gates              +36        +29        +138
Removed from synthesis      -53        -42        -142
Routed                      37,406     36,646     27,910
Taps                        5,194      5,194      2,071
==========================  =========  =========  ===============

The top's routed cells fell by 760 and its hold buffers to 783, against the
38,787 and 2,361 allowed. The design as placed, four slices and the top,
holds 148,286 cells without taps and fill and 161,764 with its 13,478 taps.

The design repair buffers were traced with ``flow/cell_causes.tcl`` (``make
report-cell-causes``) on the routed top of this build
(``release-1.3.1/cell_causes_func_slow.txt``), and on the builds of
releases 1.2 and 1.3 in the same way before those builds were gone. Every
design repair buffer is a slew repair buffer (``load_slew``). Those on the
nets across a slice edge, from a spine register to a slice pin and from a
slice pin to a spine register, numbered 1,602, 1,864 and 2,099 in releases
1.2, 1.3 and 1.3.1 (1,841 and 258 here), while the setup repeaters on the
same nets fell from 2,270 to 1,789 and 1,240 (1,021 and 219 here). The
added design repair buffers of releases 1.3 and 1.3.1 lie on those nets:
slew repair now buffers long nets that setup repair had buffered before,
and both kinds together fell to 6,242 (7,034 in release 1.3, 7,194 in
release 1.2). The nets are 277 um long at the median from spine to slice
pin (423 um at most). No flow fault was found, and the ``cells-kinds`` row
gives this cause.

6. Own checks
=============

``make signoff`` ran the own checks on the slice and the ECO'd top. Every
own check passed, and each of the 14 bad inputs failed as it must. Their
result lines are in ``release-1.3.1/own_checks.txt``; the main figures are
below.

==============================  ===============================================================
Check                           Result
==============================  ===============================================================
``check-xprop``                 ready 259.5 ns after the release, 1,481 samples, none unknown
``check-cells``                 22,529 and 27,321 synthesized, 27,910 and 36,646 routed
``check-slvt``                  0% SLVT at both levels
``check-scan-slice``            2 chains of 4,259 flops, 0 wrong or unknown bits
``check-scan-top``              12 chains, 10,247 flops, 0 wrong or unknown bits
``check-clock``                 top 20.0 / 20.9 ps (SS / FF) against 25; slice 12.9 / 13.9 ps;
                                slice registers +12.3 to +16.4 ps from the top's mean at SS
                                and +8.0 to +10.0 ps at FF
``check-ir-sum``                1.774% on VDD, 1.485% on VSS, against 3%
``check-nested-drc``            58 and 2,608 markers, all within a register file
``check-flat-timing``           inside +73.2 / +10.1 ps, pins >= +124.6 / +38.6 ps, top +23.3
                                / +8.8 ps (setup SS / hold FF, functional mode)
``check-port-budget-routed``    416 figures within their budgets before the ECO
``check-port-budget``           416 within after the ECO
==============================  ===============================================================

``check-clock`` passes at both levels and both corners, so the ``skew-top``
row leaves ``signoff/pending`` with the commit of this record. The static
drop at the top is 1.552% on VDD and 1.251% on VSS, and the slice's 0.221%
and 0.234%, within their shares of 2.5% and 0.5%.

7. Flat timing and port reference (integration notes, 7.5 and 7.6)
==================================================================

Flat timing of the ECO'd top with all four slices, on sign-off parasitics,
functional mode, from ``check-flat-timing`` (ps):

=======================  ============  ============  ============  ============
Paths                    ``u_slice0``  ``u_slice1``  ``u_slice2``  ``u_slice3``
=======================  ============  ============  ============  ============
Setup across its pins    176.0         144.9         156.7         124.6
Setup inside             73.2          73.2          73.2          73.2
Hold across its pins     44.2          40.2          42.6          38.6
Hold inside              10.1          10.1          10.1          10.1
=======================  ============  ============  ============  ============

The top's own paths read +23.3 ps of setup at SS and +8.8 ps of hold at FF
there (sign-off alone: +24.7 and +8.8).

The port reference registers and their clock arrivals were read again with
``release-1.3.1/port_reference.tcl``, one session a corner, on the
functional-mode timing runs of make's sign-off of both levels: the register
that the applied constraints name, and its late and early rising arrival
(``release-1.3.1/port_reference.txt``). The midpoints equal the reference
figures in the sign-off command's own timing facts to 0.05 ps.

===========  ======  ======================================================  ======  ======
Level        Corner  Reference register of ``clk``                           Late    Early
===========  ======  ======================================================  ======  ======
rqp_slice    SS      ``u_alloc.p5_sequence[0]``                              242.6   210.3
rqp_slice    TT      ``u_realign.p6_below_headroom[24]``                     176.9   152.7
rqp_slice    FF      ``u_in.p4_beat[233]``                                   139.6   121.3
rqp_top      SS      ``u_ingress.skid_data[421]``                            411.4   359.3
rqp_top      TT      ``u_page_table.entry_row[2][13]``                       305.7   270.3
rqp_top      FF      ``u_merge.gen_lane[0].u_lane.west_skid[6]``             247.2   217.7
===========  ======  ======================================================  ======  ======

The slice's sessions read the flow's routed database, since the sign-off
run's own copy was gone, with that run's parasitics and constraints; the
slice's layout is release 1.3's. ``pclk``'s references at the top are
``u_apb.request_wdata[10]`` at SS (78.7 and 67.5 ps),
``u_bridge.request_toggle`` at TT (56.5 and 48.7) and
``u_apb.request_wdata[29]`` at FF (44.3 and 38.3).

8. The ``u_merge`` clock gates that never close
===============================================

power-1 (cause 3) found seven clock gates of ``u_merge`` whose enables were
high through the whole workload, and this build reads the same: 3,634 of the
unit's 7,158 registers run at the full clock rate, the unit's registers
take a new value on 12.12% of clock edges, and those clock pins draw an estimated
4.394 mW (``release-1.3.1/power_top.txt``, section 3). The cause lies in
the enables' logic, as read in ``rtl/rqp_merge.v`` and
``rtl/rqp_merge_pair.v``, and not in the traffic alone:

* ``merge_ready`` (``!merge_valid || !out_skid_valid``), ``out_free``
  (``!hw_valid || hw_ready``) and ``!out_skid_valid`` gate the merge stage,
  the output register and its skid; ``cpl_free`` (``!cpl_valid ||
  cpl_ready``) and ``!cpl_skid_valid`` the completion output and its skid;
  ``west_skid_load`` and ``east_skid_load`` (``!skid_valid || pop``) the
  two pairs' skids.
* Each says that its stage can take a beat, not that a beat arrives. Such
  an enable closes only while the stage is full and its successor stalls.
  The workload holds ``hw_ready`` and ``cpl_ready`` high, so the output and
  skid registers never fill, and all seven stay open in idle cycles as
  well as busy ones.
* A data register behind such a gate loads whatever lies at its input in
  every open cycle. Function does not depend on it, since a beat's valid
  travels with it, so the gates are right for function and wrong for
  power.

An enable that also asked for an arriving beat (for instance
``merge_ready && (west_head_valid || east_head_valid)``) would close these
gates in idle cycles. The RTL is frozen and was not changed; the item is
listed among the README's open items with its figure. How much such an
enable would save was not simulated.

9. Hand-off set
===============

``make handoff`` gathered the set in ``build/handoff``; its MANIFEST, which
that rule writes, is copied as ``release-1.3.1/MANIFEST.txt``. The slice's
files are release 1.3's, byte for byte, but the port figures
(``rqp_slice.odb`` a8155c5f..., ``rqp_slice.gds`` ee185dc5...). The top's
are this build's (``rqp_top.odb`` 24a39f85..., ``rqp_top.gds`` d749bd09...,
timing views ``rqp_top_slow.lib`` aaa8b639..., ``rqp_top_fast.lib``
6ebe4bb0...).

``port_figures.txt`` (copied as ``release-1.3.1/port_figures.txt``, written
by ``flow/slice_budget.py``) gives the spine's delay at each slice pin,
worst bit, at all four instances, beside both budget sets, from the flat
runs of ``make flat-top`` on the flow's extraction. No figure exceeds either
set. The first set is given for reference only; the slice is signed off
with the rebudgeted one.

10. Not checked
===============

* The decks ran once on each top of this build, on the windows that the
  sign-off command draws. No other draw was made.
* The release runs shared the machine with the runs of make for part of
  the time, so their times are not those of a quiet machine.
* The busy window's power was not run on this build; its slice is release
  1.3's.
* The reports of sections 2, 5 and 7 (clock reading, cell kinds and causes,
  power groups, port references) were read from the clone's build, the
  first three on a copy of its build folder, after make had ended; none
  of them changes a build file.
* The saving of a ``u_merge`` enable that waits for a beat (section 8) was
  not estimated by simulation.

11. Release runs
================

Each release run used the clone, its build folder and the same environment
as make, with its own ``--out`` under ``build/signoff_release``.

* The slice's ran from 23:50:10 to 00:17:49 (``-j 3``), beside make's two
  top runs, and gave SIGNOFF PASS with all 29 checks passed.
* The ECO'd top's first release run was started at 23:50:10 beside make's
  two top runs and the slice's release run. The kernel's out-of-memory
  killer ended it at 23:55:52, six minutes in, after it had passed lock,
  size, structure, design, crossings and equiv (its out-of-memory score had
  been raised so that make's runs would be spared): three top sign-offs
  and a slice's at once needed more than the machine's 48 GB. The top's
  release runs were then run one at a time after make had ended.
* The ECO'd top's second release run ran alone from 00:29:25 to 00:57:15
  (``-j 8``) and gave SIGNOFF FAIL on drc alone: the two rows that stand
  in ``signoff/pending`` with a tool reason, which the release bars do not
  allow open. The other 30 checks passed, the record check among them (19
  of 19)::

      FAIL  drc          3 of 5 items passed, 1663 s
              fail rule/M4.S.2: 58 of 'Min. horizontal spacing between M4 : 40nm' at (196.44, 30.02) in rqp_top ...
              fail rule/M4.W.3: 2608 of 'M4 vertical width may not be an even integer multiple ...' at (194.72, 31.95) in rqp_top ...
      SIGNOFF FAIL rqp_top_eco (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults

* The routed top's ran alone from 00:57:15 to 01:23:24 (``-j 8``) and gave
  SIGNOFF FAIL on the same two drc rows alone, with the same 58 and 2,608
  markers; its other 29 checks passed, the record check among them (19 of
  19)::

      SIGNOFF FAIL rqp_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

Every release run that was started has a verdict but the ECO'd top's first,
which the out-of-memory killer ended after equiv, the last check it reached.
