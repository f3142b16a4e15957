.. -----------------------------------------------------------------------------
.. top-route-4.rst : top rebuilt on the budget models, added cells cut
.. -----------------------------------------------------------------------------

=========================================================================
top-route-4: the top rebuilt on the slice budgets, with fewer added cells
=========================================================================

The top of release 1.1 was routed against the slice's own timing view and
held to the slice's port budgets only by a timing ECO, and it added 15,747
cells to its 27,470 from synthesis (causes-1). This run rebuilds the top so
that every repair step of its own flow times the slice pins through the
budget models, and takes up the causes that causes-1 found. The RTL, the
slice and its hand-off files, the constraints and every margin are
unchanged. Trials ran from the scan database of the top (``scan.odb``,
unchanged) with the scripts copied and edited in a scratch folder, four to
eight threads a run. The chosen flow was then committed (61797d2, c6d1491) and
built by ``make eco-top gds-eco`` in the project's build folder.

1. Changes to the flow
======================

* Budget models. The placement, the tree step's setup repair, the repair on
  global routes and the repair on extracted wires read the slice's budget
  models (``build/rqp_top/budget``, the same files as the ECO of release
  1.1) with the derates off their arcs (``flow/top/slice_models.tcl``). The
  views, flat timing and hand-off keep the slice's own views.
* Hold cells. Hold repair may use the kit's delay cells HB1xp67 to HB4xp67,
  which the platform's list of cells not to use bars everywhere else, and
  pads only the ends that miss its margin. The functional inputs' port
  buffers (``in_*``, ``desc_*``, ``hw_*``, ``cpl_*``) are HB4xp67 cells, so
  most input bits, the largest class of causes-1, need one hold cell or none.
* Hold from global routes on. The tree step repairs setup only. On global
  routes the tree's wires move its skew by up to 25 ps from the placement
  estimate (CTS-0912), and with the tree step's padding the routed tops of
  B and A held 58 and 349 hold cells more than C and D.
* Placement keeps none of the placer's own buffers
  (``-keep_resize_below_overflow 0``). The timing-driven placer buffers and
  sizes twice while most cells still stand in a heap, and kept 13% more cell
  area on release 1.1; the repair after placement now buffers the spread
  cells. Its slew and capacitance repairs carry the design repair buffers'
  names, where the placer's carried the setup repeaters'.
* Clock leaves hold 32 sinks at most. Left to the room in the rows, the tree
  builder made 399 to 639 leaves over the same registers in the trials below.
* The hold margin stays 10 ps. Sign-off's parasitics read hold at most
  4.8 ps below the flow's at the same ends (causes-1), and flat timing reads
  the descriptor inputs 3.3 ps below the top alone (rebudget-1).

2. Trials
=========

Each trial is the flow's own figure after routing (setup at SS, hold at FF,
ps), with the added cells by kind from ``checks/cell_kinds.tcl``, before any
ECO. The first column names the trial that each one builds on.

================================================  =====  =====  =====  ======  ======  =====  =====  ======
Trial                                             Setup  Hold   Hold   Setup   Design  Port   Clock  Routed
                                                                cells  rep.    repair                cells
================================================  =====  =====  =====  ======  ======  =====  =====  ======
Release 1.1 (slice's view)                        +50.2  +10.1  4,683  8,189   945     1,481  563    43,217
A: budget models, hold cells, missed ends only    +33.4  +10.1  2,387  7,531   740     1,493  700    40,204
B: A, placer keeps no buffers                     +32.8  +10.3  2,450  3,584   3,329   1,507  494    38,926
C: B, hold from global routes on                  +8.5   +10.0  2,392  4,222   3,091   1,507  494    39,256
D: A, hold from global routes on                  +20.4  +10.1  2,038  7,531   725     1,493  700    39,840
E: C, hold aimed 3 ps past                        +1.2   +10.1  1,724  4,222   3,091   1,507  494    38,588
F: C, input port delay cells                      +4.5   +10.3  961    4,126   3,186   1,507  782    38,116
Committed: F, 32 sinks a leaf                     +4.2   +10.1  2,037  4,154   3,040   1,507  502    38,779
================================================  =====  =====  =====  ======  ======  =====  =====  ======

A trial that kept the placer's buffers below an overflow of 0.2 placed with
-68 ps of setup and 38,633 cells and was not routed. A placement of A without
register spreading came out the same as A.

In C, 485 ends that met the margin on global routes fell under it on
extracted wires, by up to 9.2 ps, and took 428 cells. E aimed those ends 3 ps past the
margin and lost setup for it. F gives most input bits their delay in the
port buffer, and the hold cells fell to 961. Its placement led the tree
builder to 639 small leaves (782 clock buffers); with 32 sinks a leaf the
same placement gave 415 leaves and 497 clock buffers after the tree.

3. Result
=========

The committed flow, built by make (commit c6d1491), placed as trial F and
then built the tree with 32 sinks a leaf. Its tree needed more hold cells
on global routes than F's (1,609 against 954), so it ends with 2,037 hold
buffers, within the half of release 1.1's (2,361). The flow's figures are
below (setup at SS, hold at FF, ps, the slices through the budget models as
the ECO reads them), beside release 1.1's (eco-1).

==================================  ===========  ===========
Figure                              Release 1.1  top-route-4
==================================  ===========  ===========
Setup, routed top                   -97.6        +4.2
Hold, routed top                    -2.4         +10.1
Setup after the ECO                 +8.1         +10.7
Hold after the ECO                  +10.1        +10.1
Cells changed by the ECO            28 resized,  74 resized,
                                    39 added     8 added
==================================  ===========  ===========

Release 1.1's flow read +50.2 and +10.1 ps on its routed top through the
slice's own view.

On the flow's extraction the routed top met every slice port's budget
before the ECO, through the budget models: setup by 4.2 ps at the worst bus
(``scan_out`` of ``u_slice1``) and hold by 12.7 ps (``in_page`` of
``u_slice2``). The ECO repaired setup only, to its 10 ps margin, and padded
no hold end.
The added cells by kind, from ``make report-cell-kinds`` on the ECO'd tops,
are below.

==========================  ===========  ===========
Kind                        Release 1.1  top-route-4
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
Cell area, um2 (1)          6,750        6,418
==========================  ===========  ===========

(1) Release 1.1's before its ECO (rebudget-1); the ECO added 39 hold
buffers and resized 28 cells.

Two kinds rise, both by cells that change their name and not their count.
The design repair buffers now include the slew and capacitance repairs of
the long spine nets, which on release 1.1 the placer made under the setup
repeaters' names; the two kinds together fell from 9,134 to 7,202. Every
switching input has its port buffer now (682). On release 1.1, 26 inputs had
a placer's repeater as their only load and ``buffer_ports`` left them alone
(trial A shows 14 such inputs, ``desc_data[16]`` driving ``rebuffer8556``
alone), so only 656 carried the port buffers' name. Both stand in ``signoff/pending`` under
``cells-kinds``.

The hold buffers of the rebuilt top by the path they serve (FF, ``scan_en``
free, slack before repair on the placement estimate, ps):

=================================  =======  =====  ======  ======  ========
Class                              Buffers  Ends   Worst   Median  No logic
=================================  =======  =====  ======  ======  ========
Slice output into the spine            991    822   -21.4   +14.9        33
Dispatch register to register          343    343    +8.7   +12.2       343
Merge lane register to register        315    305    +5.2   +12.1         0
Top input port into the spine          306    286    +0.2    +5.1       258
Scan shift, flop to flop                81     68   -30.6    +8.9        68
Page table into a slice input            1      1    +2.2    +2.2         0
=================================  =======  =====  ======  ======  ========

The input ports fell from 3,662 to 306 with their delay-cell port buffers.
The slice outputs rose from 151 to 991, since the budget models launch them
at the budgets' earliest times, 20 ps before the earliest that flat timing
read; that is what the budgets ask of the spine. The dispatch's 343 ends
have no logic between their registers (``u_dispatch.spine_data`` behind the
ingress registers), an RTL cause left for a later change of the RTL.

4. Sign-off
===========

The routed top and the ECO'd top were signed off by ``signoff run`` with
``--record`` (``signoff/rqp_top.toml`` and ``signoff/rqp_top_eco.toml``),
beside a run of the unchanged slice (``signoff/rqp_slice.toml``), which gave
SIGNOFF PASS, 29 checks passed. Both tops passed every check but two: drc
stays open on the two rules of the pending list (42 markers of M4.S.2 and
2,582 of M4.W.3, the same counts as every earlier top), and ``levels``
failed with "no run of its own has judged this GDS". When the tops' runs
began, the slice's sign-off folder held no finished run (its parasitics
were missing), and the slice's run that passed was started ten minutes after
them. A run of ``levels`` alone after the slice's PASS passed. The power figure of these
runs (52.8 mW) left the slices out for the same reason. A run of ``levels``
and ``power`` alone with ``--record`` on each top then read 270.0 mW
(270.5 mW in release 1.1), which ``runs/signoff.csv`` holds with the other
figures of the full runs.

============================  ===============  ===============
Figure (sign-off)             Release 1.1      top-route-4
============================  ===============  ===============
Setup, SS, routed top         +58.37 ps        +21.17 ps
Setup, SS, ECO'd top          +58.35 ps        +23.57 ps
Hold, FF, routed top          +8.33 ps         +7.13 ps
Hold, FF, ECO'd top           +9.22 ps         +6.23 ps
Spine power at the workload   53.3 mW          52.8 mW
Its clock tree's share        5.38 mW          5.31 mW
Static drop, worst rail (1)   2.22%            1.93%
Clock latency, SS             388 ps           414 ps
Cell area, ECO'd top          6,752.7 um2      6,417.5 um2
Wire length, ECO'd top        1.051 m          1.064 m
============================  ===============  ===============

(1) Read in the full runs, whose slices' power was missing (see above),
so the drop left the slices' current out. The release-1.2 run of the same
top, with the slices' power, reads 2.22% (runs/release-1.2.rst).

The spine's power is the top's figure less its four slices at their own
figure (54.3 mW each). Setup and hold are lower than release 1.1's but met
in both modes at every corner. The spine is now held to the slice budgets
in its own flow, which are tighter than the slice's own view, and repair
stops at its margins. On the rebuilt top sign-off's parasitics read hold at
FF up to 6.2 ps below the flow's (1st percentile 3.7 ps,
``runs/top-route-4/gap_min_fast.txt``), against 4.8 ps on release 1.1, so
the 10 ps margin now leaves about 4 ps at the top's own ends.

The own checks all passed (``make own-checks``). Their main figures are
below.

==============================  ==========================================
Check                           Result
==============================  ==========================================
``check-port-budget-routed``    416 figures within their budgets before
                                the ECO, nearest 8.5 ps (``cfg_queue``
                                hold at ``u_slice0``), setup 11.7 ps
                                (``scan_out`` at ``u_slice1``)
``check-port-budget``           416 within after the ECO, nearest 8.5 ps
                                (hold), setup 21.8 ps (``cfg_rdata`` at
                                ``u_slice3``)
``check-flat-timing``           inside +24.7 / +13.8 ps, across the pins
                                >= +100.5 / +32.3 ps, top +23.4 / +7.1 ps
``check-clock-top``             skew 24.5 ps (SS) and 18.4 ps (FF) of the
                                25 ps bound, slices +0.6 to +2.8 ps
``check-ir-sum``                VDD 2.384%, VSS 2.009% over both levels (2)
``check-scan-top``              every chain flushes
``check-nested-drc``            every drc marker within a register file
==============================  ==========================================

(2) From the top's run without the slices' power, as note (1) says;
release-1.2 reads 2.429% and 2.642%.

``make handoff`` on this build gathers the rebuilt top. The slice's 18 other
files of the set have the SHA-256 sums of release 1.1's MANIFEST, and only
``rqp_slice/port_figures.txt`` differs, since it holds the rebuilt spine's
figures against both budget sets.

A clean clone of f4f0617 with an empty build folder and an empty HOME ran
``make -j2 signoff`` from 07:18:51 UTC. It routed the top with the same
SHA-256 sum as this build (dd948b99...) and gave SIGNOFF PASS on the slice,
also under ``--release`` beside it. make then stopped at the ECO: its rule
had left making the ECO's folder to the budget models' rules, which now
write elsewhere (``cannot open file build/rqp_top/eco/eco.log``). The rule
makes its folder since ed88079. With the clone moved on to ed88079 and make
started again, the ECO wrote the same database as this build (25fd265b...).
That run is a check of the build, not release 1.2, which must come from one
commit.

5. Not checked
==============

* The trials' figures are the flow's own; only the chosen flow was signed
  off.
* The power of the trials was not estimated; the chosen flow's comes from
  its sign-off run.
* Release 1.2 was not built: no clean clone has run ``make signoff`` from
  one commit to its end with this flow.
