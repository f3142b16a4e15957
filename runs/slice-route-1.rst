.. -----------------------------------------------------------------------------
.. slice-route-1.rst : slice from placement to GDS and views
.. -----------------------------------------------------------------------------

==========================================
Slice run 1: placement to GDS and views
==========================================

The slice was taken from the current RTL (``SKID_DEPTH`` = 4, registered
``rst_n``) through placement, clock tree, routing, fill, the GDS merge and the
views for the top, with ``make views-slice picture final``. Every stage met
setup at SS and hold at FF with the 10 ps hold margin, global routing left no
gcell edge short of tracks and the routed layout has no router marker. The
sign-off timing group passes slack and clocks and fails one electrical item
(section 6). The layout group was not run.

1. Placement
============

The netlist has 22,244 cells, 8,514 of them registers. After placement,
stitching and repair the slice holds 24,161 cells besides 2,071 taps and six
register files, at 55% of the core. Setup is met by 55.9 ps with no negative
slack. The worst ends are scan enables of the 512-bit stages, whose paths
start at the ``scan_en`` port with its 600 ps budget, so the registered
``rst_n`` has taken the reset paths off the top of the list. The congestion
estimate ended without overflow.

2. Clock tree
=============

The tree is built from the ``clk`` pin in the middle of the south edge, with
LVT buffers of sizes 12, 8 and 4, M5 wire values and a skew limit of 25 ps.
The 22 stage clock gates stand near the root, each with its subtree over the
flops of its stage. The tree has 436 buffers and six levels.

The register files were first taken off the tree and hung on the nearest
ungated leaf after it. Only 14 leaves are ungated, and the one nearest the
macros serves the sweep registers in the middle channel, so all twelve clock
pins landed on it. That leaf then carried 323 fF against a limit of 184 fF,
its slew reached 1.07 ns, the outer macros were clocked 748 ps late, setup
failed by 110 ps and hold repair stopped at 5,240 buffers. Left on the tree,
the register files are taken as ordinary sinks with a buffer of their own,
and they arrive 0 to 8 ps after the registers' mean at both corners. The
clock tree script now keeps them on and stops if one is more than 25 ps off.

With the chains stitched by location, hold repair added 4,056 buffers, 1,914
of them ending at scan inputs. The chains hop between flops on leaves of
different gated subtrees, and about 1,960 scan inputs met hold by less than
the 10 ps margin. The chains are therefore stitched again after the tree,
leaf by leaf (330 leaves), so that consecutive flops share a clock. The rest
of the hold buffers sit mostly behind the input ports, whose minimum delay is
0 against the registers' mean arrival.

The extracted clock figures of the routed slice are given below.

======================================  ==========  ==========
Figure                                  SS          FF
======================================  ==========  ==========
Mean register latency                   213.3 ps    122.0 ps
Register latency, least to most         203 to 222  113 to 127
Spread of register arrivals             18.6 ps     14.5 ps
Register files off the registers' mean  0 to +6     0 to +6
======================================  ==========  ==========

3. Routing and fill
===================

Global routing held back a quarter of every layer for detailed routing. It
ended with 31 gcell edges over that reduced capacity and none over the real
one, so no edge is short of tracks. Detailed routing reached 0 markers in its
sixth pass, and the router's own check, the wiring check and the placement
check are clean after fill. The two stitching orders are compared below,
each from the same placement.

===========================  ==================  ====================
Figure                       Chains by location  Chains by clock leaf
===========================  ==================  ====================
Hold buffers after the tree  4,056               2,152
Setup slack after the tree   +17.6 ps            +21.3 ps
Setup slack, routed, SS      +18.6 ps            +24.6 ps
Hold slack, routed, FF       +10.5 ps            +11.8 ps
Cell area, routed            6,911 um2 (59%)     6,703 um2 (57%)
Edges over reduced capacity  13                  31
Detailed wire length         236,057 um          247,322 um
Router markers               0                   0
===========================  ==================  ====================

The leaf order costs 4.8% more wire, which the routing absorbed, and saves
3% of the cell area. The slice is kept with the leaf order.

The worst setup path at SS runs from ``hw_ready`` into the enable of a skid
entry's clock gate. The gate is clocked near the root, about 130 ps before
the registers, and its setup time at SS is 86 ps::

    229.18  229.18   clock network delay (propagated)
    600.00  829.18 v input external delay
      0.74  942.26 ^ u_skid.g_entry[3].u_entry_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_L)
     82.53 1082.53   clock network delay (propagated)
    -85.66  966.87   library setup time
             24.61   slack (MET)

The next ends are the gates' test enables from ``scan_en`` (+26.9 ps) and
the skid counter (+27.7 ps). The worst hold end at FF is a scan input inside
the skid (+11.8 ps), then ``in_data`` into the port registers (+12.5 ps).

4. Figures by stage
===================

The figures after each stage are given below. Setup is at SS and hold at FF;
before the tree the clocks are ideal, and the global route's figures are on
its own wire estimates after the repair that follows it.

==============  =========  ======  =========  ========  =======  =========
Stage           Setup      TNS     Hold       Overflow  Markers  Cell area
==============  =========  ======  =========  ========  =======  =========
Placement       +55.9 ps   0       -6.7 ps    0                  6,378 um2
Clock tree      +21.3 ps   0       +10.0 ps                      6,660 um2
Global route    +10.2 ps   0       +13.1 ps   0
Routed          +24.6 ps   0       +11.8 ps   0         0        6,703 um2
==============  =========  ======  =========  ========  =======  =========

The routed figures are on extracted wires. An independent timer read the
routed DEF with the same parasitics and gave +24.6 ps and +11.8 ps in the
functional mode. The routed netlist was proved equal to the RTL with scan
held off. The die is 156.06 x 78.03 um.

5. Hand-off files
=================

``make views-slice`` writes the GDS, the abstract, the netlist, the
constraints as read after the tree, and a Liberty view and parasitics for each
corner, each corner in a session of its own. The GDS holds the register files
as empty cells, since the kit ships no layout for them. The views are written
without the boundary driving cell, and the slice alone then reads hold at FF
4.4 ps over the limit at its input ports, against 11.8 ps with the driver.

6. Sign-off timing
==================

``signoff run signoff/rqp_slice.toml --only timing`` read the routed DEF in
both modes and corners and took 15 minutes. Its lines are these::

    PASS  slack        36 of 36 items passed, 180 s
    PASS  clocks       10 of 10 items passed, 868 s
    FAIL  electrical   12 of 13 items passed, 178 s
            fail port_buffers: 20 ports meet logic with no buffer or pad between: cfg_queue[0], cfg_queue[1], cfg_queue[2], cfg_queue[3], cfg_queue[4] and 15 more
    figures: period_ns=1 setup_slack_ns=0.0269 hold_slack_ns=0.011204 timed_endpoints=45154 exceptions=1 excepted_endpoints=0

Sign-off reads 26.9 ps of setup slack and 11.2 ps of hold slack, within
2.3 ps and 0.6 ps of the flow's own figures. Twenty input ports drive logic
directly, because the placement script buffers no port and repair only adds
buffers where a limit or a path asks for one. The next run buffers every input
port after global placement.

7. Not checked
==============

* The sign-off layout group (placement, grid, routing, power and IR drop) and
  the decks were not run, so IR drop, DRC and LVS of this layout are not known.
* The chains were stitched again, but no shift simulation has flushed them.
* Both corners read the register files' typical view, so every path into or
  out of them is an estimate.
* Power, IR drop and the SLVT share were not measured. The slice uses no SLVT
  cells.
