.. -----------------------------------------------------------------------------
.. clock-top-1.rst : the top's clock tree skew, causes and fix
.. -----------------------------------------------------------------------------

==========================================================
clock-top-1: the top's clock tree within its skew bound
==========================================================

Release 1.3 failed one own check: ``check-clock`` read 35.9 ps of skew over
the top's registers and page SRAM clock pins at SS and 30.5 ps at FF, on the
sign-off parasitics of the ECO'd top, against the flow's 25 ps bound. Release
1.2 had read 24.5 and 18.4 ps. This record reads both builds stage by stage,
names the causes, and gives the trial builds that fixed them. The committed
flow (c3311d5) is the third trial.

The reading is ``flow/clock_read.tcl``, which walks the ``clk`` tree from the
pin and writes every tree cell and every clock pin with its late rising
arrival (the arrival that ``check-clock`` reads), its leaf cell and its path,
and ``flow/clock_compare.py``, which compares the stages. ``make
report-clock-top`` runs both on one build: the tree step and global route,
each estimated by the wire values alone (as the flow did) and by the
extraction rules, the routed top on the flow's extraction, and both routed
tops on sign-off's parasitics. It was run on the builds of release 1.3
(the build folder of its clean clone of 34b8b91) and release 1.2, and on
the ECO'd top of release 1.3 it gives ``check-clock``'s 35.9 and 30.5 ps
exactly. The comparisons are kept in ``clock-top-1/``.

1. The tree as built
====================

The spread over the 10,161 pins that ``check-clock`` bounds, stage by stage,
is given below (ps). "Wire values" is the estimate that the flow's tree step
and global route used, which prices clock wire at M5's resistance. "Rules"
is the estimate from the extraction rules, on the same database.

=================================  ===========  ===========  ===========  ===========
Stage                              1.2 SS       1.2 FF       1.3 SS       1.3 FF
=================================  ===========  ===========  ===========  ===========
Tree step, wire values             8.2          17.4         15.9         19.6
Tree step, rules                   18.2         17.8         25.3         21.8
Global route, wire values          60.2         44.0         65.7         73.6
Global route, rules                26.6         19.8         34.5         33.9
Routed, flow's extraction          24.2         18.3         35.3         31.9
Routed, sign-off parasitics        24.5         18.4         35.9         30.5
ECO'd, sign-off parasitics         24.5         18.4         35.9         30.5
=================================  ===========  ===========  ===========  ===========

At the tree step of release 1.3 the mean arrival read 439.0 ps by the wire
values, 420.0 ps by the rules and 421.0 ps routed (SS). The rules foretell
the routed mean within 1 ps and two thirds of the spread that routing adds.
Routing moved each pin by -31.0 to -2.6 ps (SS), and all but 3.5 ps of that
arose before the leaf cell's output. The leaf nets themselves changed by
-3.4 to +3.5 ps. In release 1.2 the change spanned -25.7 to -3.1 ps.

The tree's routed wire lies on the layers below (release 1.3, um, from the
routed DEF, by the level of the net's driver). Levels 1 to 8, the trunk and
upper branches, hold 3,832 um, 91% on M6 and M7. Levels 9 to 11, mostly
leaf nets, hold 21,092 um, 69% on M2 to M4.

=====  ======  ======  ======  ======  ======  ======  =======
Level  M2      M3      M4      M5      M6      M7      Total
=====  ======  ======  ======  ======  ======  ======  =======
1-4    0       17      8       39      510     209     785
5-8    9       27      95      149     1,624   1,144   3,047
9-11   3,600   6,784   4,066   1,843   2,739   2,059   21,092
=====  ======  ======  ======  ======  ======  ======  =======

The tree builder was told by ``set_wire_rc -clock -layer M5`` that clock
wire costs 19.3 ohm/um. M6 and M7 cost 11.9 and 12.5 ohm/um, and M2 to M4
20.3 to 46.2 ohm/um. The branches that gained most when routed are those
with long trunks behind small drivers. Under ``u_dispatch.u_data_gate`` the
leaves moved by -29.2 to -30.3 ps, on a path of four BUFx4 in a row and
three nets of 65 to 114 um. Under ``u_merge.u_west_head_gate`` the leaves
along the strip above the page SRAMs (y = 178 um) moved by only -4.1 to
-6.1 ps, because their delay lies in a 150 um net with nine loads, which
routed slower than its estimate by 5.7 to 8.4 ps at its far loads.

The root of release 1.3 (``clkbuf_1_0_0_clk``) stood at 129.5, 134.2 um, in
the channel west of the page SRAMs, 30.6 um west of the die centre. Its two
branches stood at 97.7 and 223.3 um, so the east branch was driven over 94
um of wire and the west branch was padded with BUFx4 stages. The channel at
the die centre had room (a free span of about 5 um in the row at y = 134 um). Built on
the rules instead, with the same placement, the root stood at 161.4, 127.2
um and the builder read 9.4 ps of skew where it had read 16.7 ps. The root's
place followed the estimate, not the placement.

The slices' clock pins carry the insertion delay of the budget models, which
is the slice reference register's mean of early and late arrival (205.78 ps
at SS, 122.23 ps at FF, ``slice_reference_*.log``). ``check-clock`` holds
the mean late arrival over all the slice's registers (245.8 ps at SS), so a
tree that meets the models puts the slices' registers about 14 to 24 ps
after the top's mean at SS. This stays within the bound and was not changed.

The page SRAM gates were balanced at the slow corner alone. On the first
trial built on the rules (t2 below) they stood -4.4 to -4.6 ps from the
registers' mean at SS and -9.7 to -9.9 ps at FF at the tree step, and on its
sign-off parasitics three page SRAM clock pins were the earliest pins at FF
(-10.2 to -12.1 ps), which made that trial's FF skew 25.8 ps.

The causes, with their figures:

1. The tree was balanced on estimates by the wire values alone. Trunks were
   priced above their routed resistance and leaf nets below it, so routing
   sped each branch by an amount that the builder never saw (2.6 to 31.0 ps
   at SS in release 1.3, 3.1 to 25.7 ps in release 1.2).
2. Global route was estimated the same way, where the clock's spread read
   65.7 ps at SS against 35.9 ps routed, and hold was repaired against it.
3. The root's displacement came with cause 1 and was gone once the tree
   was built on the rules.
4. The page SRAM gates, balanced at SS only, landed about 10 ps early at FF.

Why release 1.3's tree took a wider spread than release 1.2's under the same
estimate (15.9 against 8.2 ps at the tree step, and 28.3 against 22.6 ps of
change from routing) was not separated further. Both builds share cause 1.

2. The fix and the trials
=========================

Each cause was fixed in the committed flow (c3311d5):

* ``flow/top/cts.tcl`` reads the extraction rules before the tree is built,
  so the builder and the repairs after it estimate by them (causes 1 and 3).
* ``flow/top/route.tcl`` reads them before global route (cause 2).
* ``flow/macro_gates.tcl`` sizes each page SRAM gate, and the buffer that
  the tree puts between gate and SRAM, by the worse of both corners, from
  the sizes in ``macro_buffer_trims`` (cause 4). The slice's call keeps the
  slow corner alone and no buffer trims, and its tree database came out
  byte for byte as before.

The trials were judged on the routed top at the flow's extraction and on the
ECO'd top's sign-off parasitics (``signoff run --only parasitics``, then
``make check-clock-top``). t1, t2 and t4 were built from temporary edits of
the flow on the placement of release 1.3. Hold buffers are those added in
the route step, or all added cells of the kind where the ECO'd top was
counted.

===========================  ===================  ===================  ===================  ==============
Trial                        Tree step, rules     Routed, flow         ECO'd, sign-off      Hold buffers
                             SS / FF              SS / FF              SS / FF
===========================  ===================  ===================  ===================  ==============
Release 1.3                  25.3 / 21.8          35.3 / 31.9          35.9 / 30.5          884
t1: rules at the tree step   18.7 / 20.7          20.7 / 21.6          --                   1,548
t2: and at global route      18.7 / 20.7          17.0 / 22.3          20.2 / 25.8          806
t3: and gates by both        18.4 / 18.0          16.7 / 19.0          20.0 / 20.9          783
corners (committed)
t4: t3, tree asked for 12    15.3 / 18.6          17.0 / 21.5          --                   825
===========================  ===================  ===================  ===================  ==============

t3 placed the page SRAM gates at +0.2 to +5.6 ps from the registers' mean at
SS and -5.4 to -0.0 ps at FF, with ICGx2 and ICGx4 cells and BUFx4 or BUFx8
behind them. On t3's sign-off parasitics the slices' registers lay +12.3 to
+16.4 ps from the top's mean at SS and +8.0 to +10.0 ps at FF (release 1.3:
+13.9 to +24.0 and +4.1 to +15.5). t4 asked the builder for 12 ps instead of
18 to see whether the request still mattered. It built a later tree (mean
432 ps) with more FF skew, and the request stays at 18 ps.

The router's own clock repair (``repair_clock_tree`` with a 12 ps limit) was
also tried on t2's routed top. Its round made the tree worse by its own
measure (37.3 against 32.1 ps) and was undone, so it is not in the flow.

3. What was not done
====================

The budget models' clock insertion (section 1) was left as it is. The wider
tree of release 1.3 under the old estimate was not explained. t1, t2 and t4
left no committed script. Their figures were read from their logs and from
the tables of ``clock_read.tcl`` at the time.
