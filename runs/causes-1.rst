.. -----------------------------------------------------------------------------
.. causes-1.rst : what the top's added cells serve, release 1.1
.. -----------------------------------------------------------------------------

===========================================================
causes-1: what the added cells of the release-1.1 top serve
===========================================================

The routed top of release 1.1 before its ECO holds 43,217 cells without taps
and fill against 27,470 from synthesis, among them 4,683 hold buffers, 8,189
setup repeaters and 945 design repair buffers (``make report-cell-kinds``).
This record classifies them by what they serve. It was made on the build of
release 1.1 (``build/rqp_top/flow/final.odb``, the same routed top as release
1.0) with two scripts committed beside it, and their outputs are kept in
``runs/causes-1/``:

* ``flow/cell_causes.tcl`` (``make report-cell-causes``) follows each hold
  buffer to the first load behind it and each repeater tree from its driver
  to its loads, takes the hold buffers out again, estimates every net from
  placement as the tree step's repair did, and times the worst hold path
  through each buffer's load. Its runs read the slice's own timing views, as
  the flow of release 1.1 did. Mode func at FF and SS, and shift at FF.
* ``flow/extraction_gap.tcl`` (``make report-extraction-gap``) times the same
  routed top on the flow's parasitics and on those of its sign-off run, and
  compares the slack of every end within 40 ps (hold) or 100 ps (setup).

1. Hold buffers
===============

Each hold buffer counts for the worst hold path through its first load. The
table gives the buffers of each class, those that the repair after the tree
added (the rest came on global routes and after detailed routing), and the
hold slack of the class's ends before any repair, at FF with ``scan_en``
free (ps, placement estimate).

=================================  =======  ========  =====  ======  ======  ========  ========
Class                              Buffers  At tree   Ends   Worst   Median  Under 10  No logic
=================================  =======  ========  =====  ======  ======  ========  ========
Top input port into the spine        3,662     3,145  1,137   -40.3   -20.5     1,075       546
Merge lane register to register        581        10    544    +9.4   +22.6         1       388
Scan shift, flop to flop               171        60    140   -23.0   +14.9        23       140
Slice output into the spine            151         0     52   +31.6   +37.8         0         0
Into a page SRAM                        79        13     24   +13.1   +25.1         0         0
Dispatch register to register           28         0     28   +15.3   +16.6         0        27
``scan_en`` to scan enables             10        10      8   +27.1   +44.9         0         8
APB side and its crossing                1         0      1   +18.7   +18.7         0         1
Total                                4,683     3,238  1,934
=================================  =======  ========  =====  ======  ======  ========  ========

With ``scan_en`` held low the table is the same but for the ten buffers of
``scan_en``'s own tree, whose ends are then constant, and the shift
constraints give the same figures (``shift_fast.txt``). At SS only the input
ports (934 ends under the margin, worst -44.5 ps) and two scan hops miss.

The worst ends of the input class show the cause (FF, early clock arrival
at launch and late at capture, ps).

==================================  ======  =======  ======
End                                 Launch  Capture  Slack
==================================  ======  =======  ======
``u_ingress.skid_data[358]/D``       224.7    264.2   -40.3
``u_ingress.skid_data[348]/D``       224.7    264.2   -40.0
``u_merge...lane[20]...merge[3]/D``  227.6    263.6    +9.4
``u_dispatch.spine_data[28]/D``      226.6    260.1   +15.3
==================================  ======  =======  ======

Causes, class by class:

* Input ports, 78% of the hold buffers. The specification lets every input
  change right at the mean clock arrival (minimum input delay 0), and the
  port path starts at the reference register's early arrival while the
  capturing register is timed at its late one. A register-to-register path
  gets back the derates of the tree's common trunk, a port path does not, so
  the full 5% spread of about 230 ps of tree (35 to 40 ps), the 8 ps hold
  uncertainty and the register's hold time stand against the input buffer
  and the logic before the register. Each end needs 20 to 50 ps at FF, which
  the repair built from BUFx2 and BUFx4 cells of about 16 ps each, 3.2 a
  bit. The requirement stands; the cell that serves it is a delay cell.
* Merge lanes, dispatch and slice outputs, 760 buffers. 750 of them came on
  global routes and after routing, at ends whose slack before any repair was
  9.4 ps or more (one end under the margin), because the repair by default
  also pads ends that meet the margin narrowly. 388 of the lanes' 544 ends and 27 of
  the dispatch's 28 have no logic between their registers (the lanes'
  ``west_skid`` to ``west_head`` and ``east_skid`` to ``east_head`` stages,
  and ``out_skid``). That is an RTL cause, left for a later change of the
  RTL.
* Scan shift, 171 buffers. The chains are stitched by clock leaf after the
  tree, and the remaining hops between leaves and from the scan input ports
  need them.
* A repair per mode would spare at most the ten buffers of ``scan_en``, since
  every other end has the same slack in both modes.

2. Setup repeaters and design repair buffers
============================================

Each repeater tree is counted from its driver to its loads, with the span of
driver and loads (half perimeter, um). 8,131 of the 8,189 setup repeaters
were already in the placed database: the timing-driven global placement
buffers and sizes twice on the way, while most cells still stand in a heap,
and keeps what it adds (13.0% more cell area in the placement of release
1.1). Placement's own repair then follows on the spread cells.

==================================  =====  =====  ======  ======  =====
Net kind                            Cells  Nets   Median  Most    Loads
==================================  =====  =====  ======  ======  =====
Setup, spine to slice pin           3,922    792   278.3   430.8      4
Setup, slice pin to spine logic     1,317  1,212    98.0   302.3      4
Setup, other                        1,244    822   155.2   199.3      2
Setup, control fanout (16 or more)  1,168    136    73.6   316.0     95
Setup, slice pin to spine register    366    279   199.5   251.6      4
Setup, spine to or from top ports     133     89
Setup, page SRAM nets                   7      5
Design repair, all kinds              945    781
==================================  =====  =====  ======  ======  =====

The largest class is the nets from spine registers to the slices' input
pins, four loads at the median over 278 um, about five repeaters a net. The
table counts 8,157 setup repeaters; the other 32 are not buffers or
inverters.

3. Flow extraction against sign-off's
=====================================

On the same routed top, sign-off's parasitics read hold at FF as below
against the flow's (sign-off less flow, ps, 14,150 ends within 40 ps).

=========  ==============  ======  =====  ====
Least      1st percentile  Median  Mean   Most
=========  ==============  ======  =====  ====
-4.80      -2.53           -0.66   -0.71  4.31
=========  ==============  ======  =====  ====

At SS no end lies within 40 ps of hold, and setup reads 8.1 ps better on
sign-off's parasitics at the worst end (50.2 against 58.2 ps). The flat runs
of rebudget-1 read hold 3.3 ps below the top's own session. The two gaps
together take up to 8.1 ps of the 10 ps hold margin, so the margin stays.

4. What follows
===============

The rebuild of the top takes up these causes: delay cells for hold repair,
and hold repair that pads only the ends that miss. Its record is top-route-4.
