.. -----------------------------------------------------------------------------
.. integration.rst : hand-off datasheet of the routed slice and top
.. -----------------------------------------------------------------------------

=====================
Khene-RQP Integration
=====================

Khene-RQP is handed over as two routed levels in ASAP7. The placement slice,
``rqp_slice``, is hardened once with six register files. The top,
``rqp_top``, holds the spine logic, four page SRAMs and four instances of the
slice, and is the block that the chip places. Its ports and registers are
given in the Interface document, and its function in the Block Specification.

Each figure names the run that made it, whose record is ``runs/NAME.rst``.
The design as handed over is release 1.4, built from one commit, 2081a42
(release-1.4). Its RTL differs from release 1.3.1's in three places, which
the Block Specification, section 4.4, states. A configuration slot waits for
the beats that the ingress held when the access reached the core
(``rqp_dispatch`` and ``rqp_ingress``). A slice's completion queue freezes
on the count that it will hold in the next cycle (``rqp_cpl``). The tag of a
completion at the top leaves out the writes handed over in its own cycle and
the two before (``rqp_merge``). Why they changed is recorded in
completion-1. Both levels were laid out again by the unchanged flow, so the
slice is no longer release 1.3's byte for byte. Sections 3, 5.2, 6.2, 6.3,
7.1, 7.5, 7.6 and 8.1 to 8.3 give release 1.4's figures, as do the top's
chains in section 5.1. Sections 1, 2, 4, 6.1 and 7.4 hold figures that did
not change, from the runs that they name: the floorplan, pins, straps and
feed points are those of signoff-3. Sections 7.2 and 7.3 and the busy
window of section 6.3 give the figures of earlier runs, which were not read
again on release 1.4. Figures were read from the build of the run named, in
the reports of the sign-off command, the outputs of the project's own checks
(``check-*``), the layout logs and the hand-off views. Figures of signoff-2
are left only in section 7.2, because they time the slice built on its first
budgets, before the rebudget. Figures marked (est.) are estimates, as are
all power and IR-drop figures and every slack on a path into or out of a
register file or page SRAM (section 8.2). The top is not signed off only on
the sign-off command's drc of the register files inside the slices (section
8.3).

Release 1.4 changes no port, pin position, outline, layer, constraint,
budget, margin or uncertainty of either level, and the hand-off set holds
the same files. The slice meets setup by +63.5 ps at SS and hold by +9.0 ps
at FF on sign-off parasitics, and the ECO'd top by +40.5 and +9.1 ps (in
release 1.3.1 the slice by +54.7 and +10.0 ps, the top by +24.7 and
+8.8 ps). The top's registers
and page SRAM clock pins spread over 20.4 ps at SS and 23.1 ps at FF (20.0
and 20.9 ps in release 1.3.1), and the slices' registers are clocked 12.1
to 20.7 ps after the top's mean at SS (section 3). The views of both levels
carry the new layouts.

1 Hand-off set
==============

``make handoff`` gathers the set into ``build/handoff``, one folder a level,
and writes ``MANIFEST`` with the path, size in bytes and SHA-256 sum of each
file. The files of each level are listed below, with LEVEL standing for
``rqp_slice`` or ``rqp_top`` and CORNER for ``slow``, ``typical`` or
``fast``.

=====================  ======================================================  ======================
File                   Content                                                 Written by
=====================  ======================================================  ======================
``LEVEL.gds``          routed layout merged with the cells' layouts, the top   ``flow/gds.py``
                       with the slice's (macros are empty cells)
``LEVEL.lef``          abstract with pins and obstructions                     ``flow/abstract.tcl``
``LEVEL.v``            routed netlist without fill cells                       ``flow/abstract.tcl``
``LEVEL_func.sdc``     functional constraints as the timer wrote them          ``flow/abstract.tcl``
``LEVEL_shift.sdc``    shift-mode constraints as the timer wrote them          ``flow/abstract.tcl``
``LEVEL_CORNER.lib``   timing view, one corner a session                       ``flow/views.tcl``
``LEVEL_CORNER.spef``  extracted parasitics                                    ``flow/views.tcl``
``LEVEL.odb``          routed database of the level, as routing (at the top,   routing stage, ECO
                       its timing ECO) wrote it
``LEVEL_pins.txt``     pins of each edge in order, from the routed DEF         ``flow/pin_order.py``
``constraints/``       the slice's source constraints, both budget sets        copied from the project
``port_figures.txt``   the slice's port figures and flat slack per instance    ``flow/slice_budget.py``
=====================  ======================================================  ======================

The last two rows are the slice's only. The open tools cannot read
``LEVEL.odb``, the router's database, and take the routed DEF of the build
instead. A file of an earlier set that the MANIFEST no longer lists is
removed when the set is gathered. The slice's constraints also come in two
forms, the first budgets in ``constraints/rqp_slice_budget_first.sdc`` and
the budgets generated from flat timing in ``constraints/rqp_slice_budget.sdc``,
with a port-figure table of both and of the flat slack at each instance
(section 7).

The top's files are those of the top after its timing ECO (section 7.5).
From a clean checkout, ``make handoff`` builds both levels through routing,
the ECO, the GDS merge and the views, and then gathers the set.
``make signoff`` also runs the sign-off command on the slice, the routed top
and the ECO'd top, then the project's own checks on the slice and the ECO'd
top. From a clean clone with ``make -j2`` it took 1 h 45 min, of which about
30 minutes for the slice's sign-off and 70 for the two tops' side by side,
almost all of it their drc, beside the release runs of all three
(release-1.2). The build needs the implementation tools listed
in ``tools/README.rst``, the flow's ASAP7 platform and the ``signoff``
command.

The make targets of the stages are listed below. Each stage is redone when
the content of a committed file that it reads changes, not its date.

==================================  ===========================================================
Target                              Result
==================================  ===========================================================
``place``, ``route``, ``gds``       the slice placed, routed and merged to GDS
``views-slice``                     the slice's abstract, netlist, SDCs, Liberty and SPEF
``place-top``, ``route-top``        the top placed and routed on the slice's views
``gds-top``                         the routed top's merged GDS
``eco-top``, ``gds-eco``            the top's timing ECO against the slice budgets, and its GDS
``views-top``                       the ECO'd top's views
``flat-top``                        flat timing of the ECO'd top with four slices, and the port figures
``slice-budget BUDGET_SOURCE=RUN``  the slice's port budgets rewritten from the flat runs
``handoff``                         the hand-off set and its MANIFEST
``own-checks``                      the project's own checks
``report-cell-kinds``               the cells that layout adds, by kind
``bench``, ``bench-4state``         the testbench, two-state and four-state
==================================  ===========================================================

2 Placement
===========

The die is a 2x2 of slices around a horizontal spine. The north slices stand
R0 and the south slices MX, so all four pin edges face the spine with byte
lane 0 at the west end. The instances in the layout of signoff-3 are listed
below, each origin being the lower-left corner of the outline as in DEF.

============  ===============  ===========  ====================
Instance      Origin (um)      Orientation  Queues
============  ===============  ===========  ====================
``u_slice0``  0, 190.08        R0           0 to 255
``u_slice1``  164.16, 190.08   R0           256 to 511
``u_slice2``  0, 0             MX           512 to 767
``u_slice3``  164.16, 0        MX           768 to 1023
============  ===============  ===========  ====================

The channel between west and east slices is 8.10 um (signoff-3), which puts
the east slices on the 0.432 um grid of the slice's M3 and M5 pins. The spine
fills the 112.05 um between the slice rows (y = 78.03 to 190.08 um), and its
cell rows start 1.08 um inside the slices' pin edges. The page SRAMs
(16.72 x 84.0 um) stand upright side by side at x = 111.672, 138.402, 165.132
and 191.862 um and y = 92.064 um, banks 0 and 2 MY and banks 1 and 3 R0
(signoff-3, unchanged since top-place-1).

The outlines and pin edges are given below, in the frame of each level, from
the routed DEFs of signoff-3.

=====  ===============  =====  ===============================  ======  =========
Level  Outline (um)     Pins   Edge                             Layers  Spacing
=====  ===============  =====  ===============================  ======  =========
Slice  156.06 x 78.03   1,576  south, x = 1.99 to 154.04 um     M3, M5  0.097 um
Top    320.22 x 268.11  822    west, y = 80.03 to 188.11 um     M4, M6  0.132 um
Top    320.22 x 268.11  785    east, y = 80.03 to 188.08 um     M4, M6  0.138 um
=====  ===============  =====  ===============================  ======  =========

Pins alternate between the two layers and keep 2 um from the corners. The
slice edge holds byte lanes 0 to 31 up to x = 54.4 um, the control group up
to 101.5 um and lanes 32 to 63, each lane with its ``in_data``, ``hw_data``
and ``hw_be`` bits side by side. The top's west edge holds, from south to
north, the descriptor port, ingress lanes 0 to 31, the control group at
y = 130.8 to 143.0 um, lanes 32 to 63 and the APB port from y = 176.8 um. The
east edge holds host write lanes 0 to 31, the address and completion ports at
y = 119.7 to 148.4 um, and lanes 32 to 63.

The layers of each level are given below, from the flow settings and the
hand-off abstracts of signoff-3. M1 carries only the cells' pins and rails.

=====  ========  ========  =================================================  ===========
Level  Signals   Clocks    Supply grid                                        Supply pins
=====  ========  ========  =================================================  ===========
Slice  M2 to M6  M4 to M6  M1 and M2 rails, M5 and M6 straps (5.4 um), an M6  M7 straps
                           pair along the north core edge (rebudget-1), M5
                           straps over the register files (0.9 um)
Top    M2 to M7  M4 to M7  M1 and M2 rails, M5 to M7 straps in the spine, M8  M9 straps
                           (10.8 um) and M9 (40.5 um) over the die
=====  ========  ========  =================================================  ===========

The slice abstract obstructs M1 to M7 over its whole outline, and the top
routes no signal over a slice. The top's abstract obstructs M1 to M9 over the
die, and the chip reaches the top only at its edge pins and its M9 straps.
The abstract writer also lists as supply pin shapes the ends of the M1 and
M2 rails and of the M8 straps where they meet the west and east die edges
(406, 406 and 48 slivers, 18 nm wide on M1). They are not feed points, and
the supply is to be connected at the M9 straps only (signoff-3).

3 Clocks
========

``clk`` enters the top's west edge at y = 134.51 um on M4 and the slice's
south edge at x = 81.37 um on M3 (signoff-3 layout). It runs at 1.0 ns in
the functional mode and 10 ns in shift mode. ``pclk`` enters the top's west
edge at y = 176.78 um on M6, runs at 10 ns asynchronous to ``clk``, and
clocks only the APB slave and the APB half of the bridge, through a root
buffer and 6 leaf buffers over 90 flops at the west end (release-1.4). Both
clocks carry 30 ps of setup and 8 ps of hold uncertainty.

Every macro is clocked through a clock gate of its own, inside its wrapper.
In each slice, 12 gates drive the ``rclk`` and ``wclk`` pins of the six
register files, each opened by its port's read or write enable. At the top,
each page SRAM's ``clk`` has one gate, opened by the bank's enable. All gates
take ``scan_en`` as test enable, so every macro clock runs in shift mode. In
the functional mode a macro's clock pin toggles only in the cycles in which
its port reads or writes.

Each gate stands at the end of a leaf of its level's tree, and its own delay
would clock the macro after the registers. The tree step therefore tries
every gate on its leaf and, when it lands more than 5 ps late, one level
nearer the root, at its own size and six ICG sizes, and keeps the place and
size that bring the macro clock nearest the registers' mean
(``flow/macro_gates.tcl``). The slice judges at SS. At the top a buffer
that the tree puts between gate and page SRAM is sized too, and both are
judged at the worse of SS and FF, since gates balanced at SS alone came
about 10 ps early at FF (clock-top-1). The macro clocks after that step are
given below in ps from the mean arrival at the level's registers, on the
placement estimate (release-1.4, tree step logs). Every gate stayed on its
leaf but that of ``u_page1``, which moved one level nearer the root. The
top's tree put no buffer behind its gates, and each gate of the slice drives
its register file through a BUFx12.

=============================  =====  ===================================  ============  ============
Macros                         Gates  Gate cells                           SS            FF
=============================  =====  ===================================  ============  ============
Register files, each slice     12     ICGx1 to ICGx4, each with a BUFx12   -1.0 to +2.6  -2.6 to +1.3
Page SRAMs, top                4      ICGx8DC, and ICGx3 at ``u_page1``    -5.6 to +3.1  -2.0 to +2.0
=============================  =====  ===================================  ============  ============

On the sign-off parasitics of the ECO'd top, the page SRAMs' clocks lie -2.1
to +0.7 ps from the top's mean at SS and -3.1 to +3.1 ps at FF (release-1.4,
``runs/release-1.4/clock_read.txt``). Left where the tree builder put them, the
slice's gates clocked the register files 12 to 18 ps after the registers,
and the slice's tree builder, asked for 25 ps, spread the registers over
20.8 ps (gate-place-1). It is now asked for 15 ps, under the slice's 25 ps
bound.

The top's tree step and global route estimate clock wire by the kit's
extraction rules (``set_extraction_rules_file`` before the tree is built and
before global route), so the tree is balanced on the delays that its routed
wires will have: the tree step read 24.6 ps of skew at SS, where the wire
values alone read 34.0 ps, and the routed top 20.4 ps on sign-off parasitics
(release-1.4). Release 1.3 had estimated by the wire values alone, which
price clock wire at M5's resistance where the trunks run on M6 and M7 and
the leaf nets on M2 to M4, and routing then moved its branches by 2.6 to
31.0 ps (clock-top-1).

The arrival of ``clk`` at the registers of each level, from that level's
clock pin, is given below in ps (release-1.4). The Block Specification,
section 9, gives the design of both trees and their latency and spread. ``check-clock`` counts the
``clk`` pins of all registers and macros of the level, the slice's on the
flow's extraction and the top's on the sign-off parasitics. The sign-off
mean is that over the port registers, to which the port delays are referred.
The view figure is the clock-tree-path arc of the hand-off Liberty view at
20 ps of input slew, rise, least to most. ``pclk`` arrives at its port
registers 74.7 ps after its pin at SS, 53.7 ps at TT and 42.2 ps at FF
(release-1.4).

=====================================  ===========  ===========  ===========  ===========
Figure                                 Slice SS     Slice FF     Top SS       Top FF
=====================================  ===========  ===========  ===========  ===========
Mean, ``check-clock``                  246.3        141.2        430.2        255.3
Earliest to latest, ``check-clock``    240.2-254.9  135.1-147.2  421.4-441.9  247.4-270.5
Skew (flow bound 25)                   14.7         12.0         20.4         23.1
Mean at the port registers, sign-off   227.2        131.1        402.9        239.6
Clock-tree path of the timing view     199.6-225.7  117.9-135.5  385.4-425.5  229.3-262.6
=====================================  ===========  ===========  ===========  ===========

Release 1.3.1 read a slice mean of 245.8 and 140.6 ps with 12.9 and
13.9 ps of skew, a top mean of 411.1 and 247.5 ps with 20.0 and 20.9 ps, a
top port-register mean of 385.3 and 232.4 ps, and a top view path of
364.3-395.9 and 220.5-247.9 ps (release-1.3.1). The earliest of the top's
registers are now ``u_merge`` east skid registers at both corners, and the
latest ``u_merge.recent[0][0]`` at SS and ``u_page_table.entry_row[3]``
registers at FF, 11.7 and 15.2 ps after the mean (release-1.4). Sign-off's
clock check, which bounds only the port registers, reads 23.6 ps of skew
(19.7 ps in release 1.3.1).

The worst clock slew at a register pin is 27.8 ps in the slice and 42.4 ps
at the top, at TT against a limit of 60 ps (release-1.4; 26.4 and 40.8 ps
in release 1.3.1). The port registers of ``clk`` lie within 6.0 ps of their
mean in the slice and 8.2 ps at the top, against a limit of 50 ps
(release-1.4).

The top's tree takes each slice clock pin as a sink whose insertion delay is
the clock-tree path of the slice's budget models, the slice reference
register's mean of early and late arrival (206.81 ps at SS, 122.96 ps at
FF). Before routing it places the pins 215.3 to 220.3 ps ahead of the top's
mean register arrival at SS and 121.1 to 124.1 ps ahead at FF (clock tree
stage, release-1.4). The routed result is given below in ps (release-1.4,
``check-clock``), with the pin arrival derived as the slice's register
arrival less its mean above. ``check-clock`` holds the mean late arrival
over all the slice's registers (246.3 ps at SS), which lies about 40 ps
after the reference register's mean, so a tree that meets the models puts
the slices' registers after the top's mean; the bound is 25 ps. In
release 1.3.1 they lay +12.3 to +16.4 ps from it at SS and +8.0 to +10.0 ps
at FF.

============  =======  =======  =========================  =========================
Instance      Pin SS   Pin FF   Registers from mean, SS    Registers from mean, FF
============  =======  =======  =========================  =========================
``u_slice0``  204.6    131.0    +20.7                      +16.9
``u_slice1``  196.1    124.9    +12.2                      +10.8
``u_slice2``  196.0    122.0    +12.1                      +7.9
``u_slice3``  198.3    125.1    +14.3                      +10.9
============  =======  =======  =========================  =========================

4 Resets
========

``rst_n`` and ``presetn`` are active low and asynchronous at the top pins,
and no flop has an asynchronous reset. Each reset must be held low for at
least 100 ns (100 ``clk`` and 10 ``pclk`` cycles) with both clocks running,
and either can be asserted alone at any time. The longest chain that
``rst_n`` must clear takes 80 ns and that of ``presetn`` 67 ns (Block
Specification, section 6.5). ``rst_n`` enters a two-stage synchronizer on
``clk`` that resets the spine directly. The core half of the bridge follows
one cycle later, and the slices' ``rst_n`` ports two cycles later.
``presetn`` enters a two-stage synchronizer on ``pclk``, and the reset state
of each domain crosses into the other through two more stages. The effect of
each reset alone is given below (Interface document, section 10).

=========================  ============================================  ===========================================
Item                       ``rst_n`` low, then sweep                     ``presetn`` low
=========================  ============================================  ===========================================
Own domain                 ``clk`` state reset, transfers in flight      ``pclk`` state reset
                           lost
Ports held at 0            ``in_ready``, ``desc_ready``, ``hw_valid``,   ``apb_ready``
                           ``cpl_valid``
Other domain               ``pclk`` registers kept, core accesses end    core state and traffic untouched
                           with ``apb_slverr``, STATUS[0] = 0
First access after it      beats and descriptors wait 256 to 300         waits up to three ``pclk`` cycles and
ends                       ``clk`` cycles, core accesses end with        completes, or waits for the response of
                           ``apb_slverr`` until STATUS[0] = 1            a command outstanding at the reset
=========================  ============================================  ===========================================

The ports are held at 0 from the third edge of their clock with the reset
low, or the fourth where it falls inside the setup window. Up to four
transfers taken after the reset is asserted are therefore lost. After
``rst_n`` rises, the page banks sweep 256 rows and the slices 128 rows of
their macros to zero. All queues are then disabled and no page is posted, and
software must write the contexts and post pages again. An APB access started
in the first ``pclk`` cycle after ``rst_n`` rises still ends with
``apb_slverr``, and software polls STATUS[0] first. Either reset clears both
halves of the bridge except the core's flag of an outstanding command. What
becomes of a command under way when ``presetn`` falls is given in the Block
Specification, section 6.4.

At the slice, ``rst_n`` is synchronous, driven by the top's reset pipeline as
long as the top's synchronized ``rst_n``, and registered once more inside.
The slice's first ``in_ready`` = 1 ends its sweep at the time given in the
Block Specification, section 6.3, and the top counts it only once that
``rst_n`` has been high for two cycles.

5 Scan
======

5.1 Chains
----------

The top has twelve chains, eight of which run through the slices. The chains
of the routed netlists are listed below (release-1.4, ``check-scan-top``). An
inverting chain delivers each bit at ``scan_out`` inverted.

=========================  ====================================  =====  ===========  =========
``scan_in``, ``scan_out``  Chain                                 Flops  Shift clock  Inverting
=========================  ====================================  =====  ===========  =========
[2k] and [2k+1], k = 0..3  chains 0 and 1 of ``u_slice`` k       4,259  ``clk``      yes
[8]                        top chain 8                           3,390  ``clk``      no
[9]                        top chain 9                           3,390  ``clk``      no
[10]                       top chain 10                          3,388  ``clk``      no
[11]                       top chain 11                          90     ``pclk``     no
=========================  ====================================  =====  ===========  =========

At the slice level the same two chains run from ``scan_in[1:0]`` to
``scan_out[1:0]``. The chains are stitched leaf by leaf after the clock tree,
and none ends on the first stage of a synchronizer. The longest needs 4,259
shift cycles, 42.6 us at the 10 ns shift clock. In shift mode ``scan_en`` is
1, which also opens the clock gates, and every port takes 40% of the shift
period outside the top. The flush of release-1.4 drove ``clk`` and ``pclk``
from one tester clock at 10 ns, with both resets low. It shifted 8,582 cycles
through all twelve chains and found no wrong or unknown bit
(``check-scan-top``), as did the slice's flush (``check-scan-slice``).

5.2 Scan-enable arrival
-----------------------

Sign-off holds ``scan_en`` at 0 in the functional mode and at 1 in shift
mode, so it times no edge of ``scan_en``. The layout flow times its edges
only at 1 GHz, which they miss by design (-504.8 ps of setup with
``scan_en`` free, clock tree stage, release-1.4). At the top, ``scan_en``
drives a tree of 18 levels of nets with 621 buffers and inverters
(placement, release-1.4; 16 levels and 599 cells in release 1.3) to the
top's scan flops and clock gates, among them the page SRAMs' gates, and to
the four slices' ``scan_en`` pins. Each slice has a further tree behind its
pin, which the setup arc of ``scan_en`` in the slice views carries.

The arrival at each scan-enable pin was measured in flat timing of the
routed design at SS with ``scan_en`` free (the ``enable`` run of ``make
flat-top``), as the delay after the ``scan_en`` port. Shift mode leaves
5,970 ps for it, the 10 ns period less the top's 4 ns scan port budget and
the 30 ps setup uncertainty. The figures of the ECO'd top are given below
(release-1.4, ``flat_enable_slow.log``). Release 1.3's top read at most
813.9 ps at the top and 558.6 ps in a slice, with 10,279 pins at the top
(release-1.3).

=================  =================  ======================  ==============
Part               Scan-enable pins   Latest after the port   Margin
=================  =================  ======================  ==============
Top                10,290             954.5 ps                5,016 ps
``u_slice0``       8,552              578.5 ps                5,392 ps
``u_slice1``       8,552              547.7 ps                5,422 ps
``u_slice2``       8,552              581.3 ps                5,389 ps
``u_slice3``       8,552              548.6 ps                5,421 ps
=================  =================  ======================  ==============

The top's latest pin is ``u_merge.gen_lane[19].u_lane.east_head[0]``'s SE
pin, and each slice's latest is ``u_in.p3_beat[215]``'s. The four page SRAM
gates add 4 pins at the top and the register file gates 12 in each slice.

The pins are the SE pins of every scan flop and clock gate. The hold side of
``scan_en`` was not measured, since a tester holds it for many shift cycles
around each capture.

6 Power
=======

6.1 Rails, pins and feed points
-------------------------------

Both levels have one supply, VDD and VSS. Their pins (hand-off abstracts of
signoff-3) and the points at which sign-off feeds them (``[power]`` of
``signoff/*.toml``) are given below. The
top is fed at the chip's bumps over its M9 straps, one 16 um bump a strap
every 40.5 um. The slice is fed where the top's M8 straps cross its M7 pins,
in the frame of the north instances.

=====  ====  =====  ===================  ======================================  ======
Level  Rail  Layer  Straps               Feed points (um), k and j from 0        Points
=====  ====  =====  ===================  ======================================  ======
Slice  VDD   M7     57 of 0.544 um       x = 3.168 + 2.7 k, y = 2.23 + 10.8 j    399
Slice  VSS   M7     57 of 0.544 um       x = 2.080 + 2.7 k, y = 9.83 + 10.8 j    399
Top    VDD   M9     8 of 1.6 um          x = 13.2 + 40.5 k, y = 20.25 + 40.5 j   56
Top    VSS   M9     8 of 1.6 um          x = 10.0 + 40.5 k, y = 20.25 + 40.5 j   56
=====  ====  =====  ===================  ======================================  ======

The straps lie at the x positions of the feed points. The chip connects to the
top's M9 straps alone. In the south slices the VSS crossings fall within
0.05 um of the north ones and the VDD crossings 4.45 um higher
(slice-signoff-1).

6.2 IR drop
-----------

The specification's 3% of static drop per rail is shared between the levels,
because their drops add: 0.5% to the slice and 2.5% to the top. The drops at
the workload's activity are given below (release-1.4, the top's from the
ECO'd top; est.). The sum is that of ``check-ir-sum``, which adds the worst
drop of each level wherever it lies.

=====  ======  ======  ======  ======================================
Rail   Slice   Top     Sum     Worst place in the slice (um)
=====  ======  ======  ======  ======================================
VDD    0.231%  1.465%  1.696%  (79.87, 73.71), ``clkbuf_leaf_20__08903_``
VSS    0.212%  1.216%  1.427%  (73.87, 47.52), ``clkbuf_leaf_10__08903_``
Limit  0.5%    2.5%    3%
=====  ======  ======  ======  ======================================

Release 1.3.1 read 0.221% and 0.234% in the slice, 1.552% and 1.251% at the
top and a sum of 1.774% and 1.485%, on VDD and VSS. Release 1.2 read 0.46%
and 0.42% in the slice, 1.97% and 2.22% at the top and a sum of 2.43% and
2.64%, on VDD and VSS. Its worst places at the top were ``u_page1`` at
(146.8, 134.0) um on VDD and ``u_slice3`` at (241.8, 39.0) um on VSS. The
slice's worst places are leaf clock buffers in the pin channel between
``u_state0`` and ``u_state1``, near its north end on VDD and near its south
end on VSS. An M6 strap pair along the slice's north core edge took that
drop from 0.60% to 0.46% (rebudget-1), and with the macro clocks gated it is
about half that (release-1.3).

6.3 Macro power
---------------

The power assumed for each macro is given below. The specification takes 3 mW
for each register file and 5 mW for each page SRAM, and sign-off adds these
figures to each macro's Liberty power at the workload (release-1.4, est.,
``runs/release-1.4/power_slice.txt`` and ``runs/release-1.4/power_top.txt``).
With its clock gated, a macro's Liberty power is its leakage and the edges of
the cycles in which its port works.

======================  ===========  =============  =================  ==============
Macro                   Count        Specification  Liberty, workload  Sign-off total
======================  ===========  =============  =================  ==============
``fakeregfile_128x64``  6 a slice    3 mW           0.3 mW             3.3 mW
``fakeram_256x128``     4            5 mW           0.35 mW            5.35 mW
``rqp_slice``           4            40 mW          n/a                22.7 mW
======================  ===========  =============  =================  ==============

The slice draws 22.7 mW at TT, 19.6 mW of it in its register files, and the
register files' clock pins take 0.9 mW of that (release-1.4, est.). In
release 1.2 the slice drew 54.3 mW, of which the register files took 51.1 mW
and their free-running clock pins 32.3 mW (power-1). The spine, the ECO'd
top without its slices, draws 42.2 mW, 5.32 mW of it in its clock tree and
0.85 mW in the page SRAMs' clock pins (release-1.4), against 43.1, 5.64 and
0.88 mW in release 1.3.1 and 52.8, 5.31 and 10.76 mW in release 1.2. The top
with each slice counted at its own figure draws 132.9 mW (134.7 mW in
release 1.3.1, 270.0 mW in release 1.2). Of the spine's figure, about 4.4 mW
are the clock pins of 3,642 ``u_merge`` registers behind seven clock gates
that the workload never closes (release-1.4; cause in release-1.3.1, section
8; est.). Over the window of full-rate traffic of power-1
(``signoff/rqp_slice_busy.toml``) the slice of release 1.3 drew 52.9 mW,
against 68.7 mW in release 1.2 (release-1.3). That window was not run on the
slice of release 1.4. The 12 macro gates of a slice draw 5 uW and the 4 of
the top 8 uW (release-1.4). The sign-off totals of the macros now lie within
0.4 mW of the specification's figures.

7 Constraints
=============

7.1 Top port budgets
--------------------

The top's external delays by interface are given below, from
``constraints/rqp_top_*.sdc`` and the ``[[timing.port]]`` tables of
``signoff/rqp_top.limits.toml``. The reverse signal of a valid/ready pair
takes its interface's budget, and all minimum delays are 0.

================  ==================================  =====  =========  ==========
Interface         Ports                               Clock  Func, max  Shift, max
================  ==================================  =====  =========  ==========
Ingress           ``in_*``                            clk    450 ps     4 ns
Descriptor        ``desc_*``                          clk    550 ps     4 ns
Host write        ``hw_*``                            clk    500 ps     4 ns
Completion        ``cpl_*``                           clk    400 ps     4 ns
APB               ``apb_*``                           pclk   4 ns       4 ns
Scan, ``clk``     ``scan_en``, ``scan_*[10:0]``       clk    400 ps     4 ns
Scan, ``pclk``    ``scan_in[11]``, ``scan_out[11]``   pclk   4 ns       4 ns
================  ==================================  =====  =========  ==========

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 4 fF. The delays
are referred to the mean clock arrival at the port registers, through a
reference pin near that mean in the hand-off SDC. On sign-off parasitics
the ports meet input setup by +41.7 ps at SS (``desc_valid``), output setup
by +97.4 ps (``scan_out[9]``), input hold by +9.6 ps at FF
(``desc_data[63]``) and output hold by +54.9 ps (``hw_data[493]``), and the
2,160 port registers of ``clk`` lie within 8.2 ps of their mean against
50 ps (release-1.4).

7.2 Slice first budgets
-----------------------

One slice constraint set serves all four instances. The first budgets give
the top 60% of the period at every signal port (600 ps of external delay,
minimum 0, and 6 ns in shift mode), with the top's driver and load. They
stand in ``constraints/rqp_slice_common.sdc`` and are handed over as
``constraints/rqp_slice_budget_first.sdc``. With them the slice alone meets
setup by +16.0 ps at SS (``hw_ready`` into ``u_skid.count[2]``) and hold by
+12.9 ps at FF (signoff-2). Flat timing of the top with the routed slice in
all four places gives the slack below in ps, at the pins for paths that enter
or leave a slice (signoff-2, ``check-flat-timing``). The top itself reads
+73.9 ps of setup and +5.2 ps of hold in the same run.

============  ==============  ================  =============  ===============
Instance      Setup SS, pins  Setup SS, inside  Hold FF, pins  Hold FF, inside
============  ==============  ================  =============  ===============
``u_slice0``  +97.9           +60.0             +41.4          +13.0
``u_slice1``  +77.8           +60.0             +36.3          +13.0
``u_slice2``  +125.4          +60.0             +33.0          +13.0
``u_slice3``  +93.1           +60.0             +37.3          +13.0
============  ==============  ================  =============  ===============

7.3 Slice rebudgeted budgets
----------------------------

The rebudget replaces the 600 ps by a budget for each port bus, from flat
timing of the routed design of signoff-2, as the Block Specification gives
in its section on port budgets (``constraints/rqp_slice_budget.sdc``, with the
first set in ``constraints/rqp_slice_budget_first.sdc``). The flat slack of
each instance on the rebuilt design is given below in ps, setup at SS and hold
at FF in the functional mode (rebudget-1, flow extraction). Shift mode reads
the same hold and over 5.5 ns of setup.

=======================  ============  ============  ============  ============
Paths                    ``u_slice0``  ``u_slice1``  ``u_slice2``  ``u_slice3``
=======================  ============  ============  ============  ============
Setup across its pins    117.7         114.7         97.1          115.7
Setup inside             18.0          18.0          18.0          18.0
Hold across its pins     40.0          36.1          41.2          33.0
Hold inside              14.4          14.4          14.4          14.4
=======================  ============  ============  ============  ============

The same slack on the sign-off command's parasitics is given below in ps,
from ``check-flat-timing`` (release-1.0). The top's own paths read +58.2 ps
of setup and +7.8 ps of hold there. The hand-off's ``port_figures.txt``
holds the figures of the flow extraction above.

=======================  ============  ============  ============  ============
Paths                    ``u_slice0``  ``u_slice1``  ``u_slice2``  ``u_slice3``
=======================  ============  ============  ============  ============
Setup across its pins    133.2         111.0         108.5         120.3
Setup inside             24.7          24.7          24.7          24.7
Hold across its pins     37.2          33.5          40.0          31.9
Hold inside              13.8          13.8          13.8          13.8
=======================  ============  ============  ============  ============

``port_figures.txt`` in the hand-off set lists the spine's figure at each
instance beside both budgets. The routed top of release 1.0 took up to
95.6 ps more of four slice outputs than their budgets on the flow's
extraction, because its flow times the slice pins through the slice's timing
view. The own check ``check-port-budget`` holds the spine's figures on the
sign-off command's parasitics to the table at every instance, in both modes,
with setup at SS and hold at FF, and the flat sessions that give them stop
on a net across a slice pin that lacks either level's wiring
(flat-crossing-1). On release 1.0 it fails on the three buses below, in ps,
in both modes. On these parasitics ``cfg_rerr`` and ``cpl_valid`` read
475.4 and 667.8 ps at ``u_slice2``, within their budgets. The top handed
over is that top after a timing ECO (section 7.5), on which every figure is
within its budget (eco-1).

=============  ============  =====  =============  ===========  ======
Bus            Instance      Check  Release 1.0    After ECO    Budget
=============  ============  =====  =============  ===========  ======
``cpl_data``   ``u_slice2``  setup  596.5          488.3        515
``cfg_rdata``  ``u_slice3``  setup  549.0          514.3        535
``in_page``    ``u_slice1``  setup  740.5          727.4        740
``in_page``    ``u_slice2``  hold   78.2           83.9         80
=============  ============  =====  =============  ===========  ======

7.4 Timing exceptions
---------------------

The timing exceptions are listed below. All but the case analysis, which the
mode files of both levels set, stand in ``constraints/rqp_top_common.sdc``,
and both bounds carry ``-ignore_clock_latency``. Sign-off counts 8 exceptions
over 336 endpoints at the top and 2 over none at the slice, the case analyses
included (signoff-3).

=============================  ==============================  ==========================================================
Constraint                     Paths                           Reason
=============================  ==============================  ==========================================================
``set_max_delay 1000``         from ``rst_n`` and ``presetn``  asynchronous pins into synchronizers, bound for a budget
``set_false_path -hold``       from ``rst_n`` and ``presetn``  asynchronous to both clocks
``set_max_delay 1000``         ``pclk`` to ``clk`` and back    toggles and held fields settle within one core period
``set_false_path -hold``       ``pclk`` to ``clk`` and back    asynchronous clocks, the bound above stays
``set_case_analysis``          ``scan_en``                     0 in the functional mode at sign-off, 1 in shift mode
=============================  ==============================  ==========================================================

The functional SDC of the hand-off set leaves ``scan_en`` free, as the flow
reads it. Sign-off sets ``scan_enable``, which holds it at 0, and functional
timing outside test must do the same.

7.5 Slice budgets in the top's flow
-----------------------------------

The top's flow times the slice pins through budget timing models of the
slice in place of its timing view, one corner a session, in every step that
repairs timing: placement, the tree step, global routes and extracted wires
(Block Specification, section 10.4). ``flow/slice_reference.tcl`` gives the
slice's mean register clock arrival without the driving cell, 206.81 ps at
SS and 122.96 ps at FF (release-1.4, ``slice_reference_*.log``), and the
delay of each output buffer with no load outside.
``flow/slice_budget.py --model`` then writes the models
(``build/rqp_top/budget/rqp_slice_budget_CORNER.lib``) from the slice's
views and the budget table. The derates stay off the models' arcs
(``flow/top/slice_models.tcl``), since the budgets are exact figures. The
top's views, flat timing and sign-off take the slice's own views.

A timing ECO (``eco/top_timing.tcl``, ``make eco-top``) is the top's last
scripted stage. It starts from the routed database, times the slices through
the same models, repairs setup with a margin of 10 ps and hold with the
flow's 10 ps by sizing and buffering, locks every cell that keeps its master
while the new and resized cells are legalised, routes the changed nets
again, places fill and writes a new GDS. On the top of release 1.1, which
was routed against the slice's view, it resized 28 cells and added 39 hold
buffers (eco-1). On the top of release 1.4 it started with every end met on
the flow's extraction, resized seven cells toward its 10 ps setup margin,
which it left at +9.0 ps, and added none (release-1.4).
``signoff/rqp_top_eco.toml`` signs the result off with the top's limits and
a ``[frozen]`` table that keeps the logic, pins and outline of the routed
top. Flat timing of the ECO'd top of release 1.4 on sign-off parasitics is
given below in ps (release-1.4, ``check-flat-timing``, functional mode).
The top's own paths read +39.3 ps of setup and +9.1 ps of hold.

=======================  ============  ============  ============  ============
Paths                    ``u_slice0``  ``u_slice1``  ``u_slice2``  ``u_slice3``
=======================  ============  ============  ============  ============
Setup across its pins    107.8         100.8         117.4         124.3
Setup inside             72.4          72.4          72.4          72.4
Hold across its pins     41.1          41.8          35.0          41.8
Hold inside              8.9           8.9           9.0           8.9
=======================  ============  ============  ============  ============

The ECO'd top of release 1.3.1 read 124.6 to 176.0 ps of setup and 38.6 to
44.2 ps of hold across the pins, and 73.2 and 10.1 ps inside, with the
slice of that release (release-1.3.1).

A derivative top keeps both: its flow reads the budget models through
``SLICE_SLOW_LIB`` and ``SLICE_FAST_LIB`` as the make rules give them, and it
passes ``check-port-budget`` on sign-off parasitics before its ECO
(``check-port-budget-routed``) and after it. A top timed against the slice's
view alone meets flat timing only with this slice.

7.6 Port reference
------------------

Both levels refer their port delays to one register of the clock, which
``at_mean_arrival`` of the sign-off command's SDC helper finds. It takes the
rising-edge registers of the clock, without macros, clock gates and
dividers, takes the clock arrival of each midway between early and late, and
picks the register whose arrival lies nearest the mean at every corner
loaded (the largest gap over the corners decides, ties by name). The delays
count from that register's clock arrival, late for the maximum and early for
the minimum delays. Sign-off loads one corner a session, so the register can
differ by corner. The registers of ``clk`` and their arrivals are given
below in ps, in the functional mode, as read on release 1.4 by
``runs/release-1.3.1/port_reference.tcl``
(``runs/release-1.4/port_reference.txt``): the register that the constraints
as applied in the sign-off command's timing runs of each level name, and its
arrivals in a separate timing session of each corner on that run's
parasitics and constraints and the flow's routed database of the same
layout. Their midpoints equal the reference figures of the sign-off
command's own timing facts to 0.05 ps.

===========  ======  ==========================================================  ======  ======
Level        Corner  Reference register                                          Late    Early
===========  ======  ==========================================================  ======  ======
rqp_slice    SS      ``u_skid.g_entry[2].line[79]``                              243.4   210.9
rqp_slice    TT      ``u_skid.g_entry[0].line[380]``                             177.0   153.9
rqp_slice    FF      ``u_in.p3_beat[466]``                                       140.2   122.0
rqp_top      SS      ``u_merge.gen_lane[31].u_lane.lane_out[6]``                 429.8   376.0
rqp_top      TT      ``u_merge.gen_lane[57].u_lane.out_skid[6]``                 318.7   279.2
rqp_top      FF      ``u_merge.gen_hold[3].u_hold.gen_entry[0].fields[117]``     256.4   222.8
===========  ======  ==========================================================  ======  ======

``pclk``'s reference registers at the top are ``u_apb.request_valid`` at
SS (80.3 and 69.1 ps), ``u_apb.apb_rdata[2]`` at TT (57.7 and 49.8) and
``u_apb.apb_rdata[29]`` at FF (45.2 and 39.2). In release-1.3.1 the top
took ``u_ingress.skid_data[421]`` at SS (411.4 and 359.3 ps) and the slice
``u_alloc.p5_sequence[0]`` (242.6 and 210.3 ps). The top's registers of
release 1.4 are clocked about 19 ps later at SS than release 1.3.1's
(section 3), and the port delays of the top count from these later
arrivals. The slice's figures count the constraints' driving cell on
``clk``. The hand-off SDCs were written in a session with the slow
corner alone, on the flow's extraction, and name the register that it
found, with no call of the helper. The slice's source constraints source
the helper by its absolute path on the build machine, so the table above
stands in for it where the source form is read elsewhere.

8 Views and their limits
========================

8.1 Corners and driving cell
----------------------------

The Liberty views and parasitics come at the slow (SS), typical (TT) and
fast (FF) corners, each Liberty view written in a session with that corner
alone loaded. The GDS, abstract and netlist serve all corners, and the SDCs
come by mode with the OCV and macro derates in them. The kit's extraction
rules have one RC corner. The three SPEF files therefore carry the same
parasitics, and sign-off reads 42.2 pF of wire capacitance in the slice and
180.0 pF in the ECO'd top at each corner (release-1.4). Sign-off times both
modes at SS, TT and FF with 5% OCV.

The Liberty views are written without the driving cell of the constraints,
because the view writer counts the clock port's driving cell into every arc.
Each arc starts at the pin with the slew that the level above gives it.
Without the driver the slice alone reads +4.4 ps of hold slack at FF at its
inputs, against +11.8 ps with it (slice-route-1). The hand-off SDCs keep the
driving cells. The top's sign-off sees the inside of a slice only through
the view's minimum-period arc, +63.7 ps at SS (release-1.4), and flat timing
covers the rest (section 7.3).

8.2 Typical-only macro views
----------------------------

The register files (``fakeregfile_128x64``) and page SRAMs
(``fakeram_256x128``) have a typical Liberty view only, which serves all three
corners. The constraints derate their cell delays by 10% each way. Their read
clock-to-output is 218 ps in that view and 240 ps with the derate (Block
Specification, section 5). The figures below rest on these views and are
estimates.

* Every slack on a path into or out of a register file or page SRAM, at
  either level and in flat timing, among them the page path from the banks to
  the slices' ``in_page`` pins.
* The slice view's arcs and minimum period where they pass the register
  files, and the register files' minimum period (+843 ps of slack,
  release-1.4).
* All power and IR-drop figures of section 6.

8.3 Open items
--------------

Release 1.4 is not signed off, on the sign-off command's drc alone. In
release-1.4 the slice gave SIGNOFF PASS, also under the release bars. The
routed top gave SIGNOFF OPEN with 29 checks passed and drc open, and the
ECO'd top SIGNOFF OPEN with 30. Under the release bars both tops gave
SIGNOFF FAIL on the two drc rows alone. Every own check passes. The open
items of ``signoff/pending`` are given below.

=============================  ===============================================  ========================
Item                           Figure and cause                                 Stand-in
=============================  ===============================================  ========================
``rqp_top:drc:rule/M4.S.2``    58 markers within the slices' register files,    ``check-nested-drc``
                               whose LEF pins the deck draws at the slice but
                               not at the top (release-1.4 and release-1.3.1;
                               42 in release-1.0 to release-1.3)
``rqp_top:drc:rule/M4.W.3``    2,608 markers, same cause (release-1.4 and       ``check-nested-drc``
                               release-1.3.1; 2,582 before)
``rqp_top_eco:drc:rule/...``   the same two rules with the same 58 and 2,608    ``check-nested-drc``
                               markers in the ECO'd top, which holds the same
                               slice layout (release-1.4)
``cells-kinds``                2,848 design repair buffers (945 in release      ``make
                               1.1) and 682 input port buffers (656): they      report-cell-kinds``
                               rose in release 1.2 by cells that changed
                               name, not count (top-route-4). Every design
                               repair buffer is a slew repair buffer, and
                               1,667 of them lie on the nets across a slice
                               edge, where the setup repeaters number 3,300
                               (release-1.4; 3,549 design repair buffers in
                               release-1.3.1)
=============================  ===============================================  ========================

Outside that list, the enables of seven ``u_merge`` clock gates open
whenever their stage can take a beat, not only when one arrives, so the
workload, which never stalls the host port, never closes them: 3,642
registers run at the full clock rate, about 4.4 mW of clock pin power
(release-1.4, est.; the cause is traced in release-1.3.1, section 8). This
is a matter of power alone, and release 1.4 left these enables as they
were.

``check-nested-drc`` places each marker of the two rules within a register
file, and fails on a marker placed in the spine, and passed on the ECO'd top
of release-1.4. In signoff-3, release-1.0, release-1.3.1 and release-1.4 the
deck ran on 179 of the top's 891 windows and 36 of the slice's 128, and a
second draw of signoff-3 (``--seed 7``) on 179 other windows of the top
showed the same two rules only. No tool outside the project read the
hand-off views.
