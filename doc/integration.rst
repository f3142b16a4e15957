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
The design as handed over is release 1.3.1, built from one commit, 6984207
(release-1.3.1). It is release 1.3's design, RTL and slice, with the top's
clock tree balanced on the delays that its routed wires will have
(clock-top-1). Sections 3, 6.2, 6.3, 7.5 and 7.6 give release 1.3.1's
figures. Sections 1, 2, 4, 5.1 and 6.1 hold figures that did not change,
from the runs that they name: the floorplan, pins, straps and feed points
are those of signoff-3, and the slice is byte for byte that of release-1.3.
Sections 5.2, 7.1 to 7.4 and 8 give the figures of earlier runs, which were
not read again on release 1.3.1. Figures were read from the build of the run
named, in the reports of the sign-off command, the outputs of the project's
own checks (``check-*``), the layout logs and the hand-off views. Figures of
signoff-2 are left only in section 7.2, because they time the slice built on
its first budgets, before the rebudget. Figures marked (est.) are estimates,
as are all power and IR-drop figures and every slack on a path into or out
of a register file or page SRAM (section 8.2). The top is not signed off
only on the sign-off command's drc of the register files inside the slices
(section 8.3).

Release 1.3.1 changes no port, pin position, outline, layer or constraint
of either level, and the hand-off set holds the same files. Inside the top,
the tree step and global route now estimate clock wire by the kit's
extraction rules, and each page SRAM's clock gate and the buffer behind it
are sized by the worse corner. The top's registers and page SRAM clock pins
now spread over 20.0 ps at SS and 20.9 ps at FF (35.9 and 30.5 ps in
release 1.3), and the slices' registers are clocked 12.3 to 16.4 ps after the
top's mean at SS (section 3). The top's timing views carry the new tree.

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
south edge at x = 81.37 um on M3 (signoff-3 layout). It runs at 1.0 ns in the
functional mode and 10 ns in shift mode. ``pclk`` enters the top's west edge
at y = 176.78 um on M6, runs at 10 ns asynchronous to ``clk``, and clocks only
the APB slave and the APB half of the bridge, through a tree of 6 buffers over
90 flops at the west end (signoff-3). Both clocks carry 30 ps of setup and
8 ps of hold uncertainty.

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
(``flow/macro_gates.tcl``). The slice judges at SS. At the top the buffer
that the tree puts between gate and page SRAM is sized too, and both are
judged at the worse of SS and FF, since gates balanced at SS alone came
about 10 ps early at FF (clock-top-1). The macro clocks after that step are
given below in ps from the mean arrival at the level's registers, on the
placement estimate, the slice's from release-1.3 and the top's from
release-1.3.1 (tree step logs). Every gate stayed on its leaf.

=============================  =====  ===================================  ============  ============
Macros                         Gates  Gate cells                           SS            FF
=============================  =====  ===================================  ============  ============
Register files, each slice     12     ICGx1, and ICGx2 at ``u_record1``    -1.0 to +1.7  -3.9 to +1.3
Page SRAMs, top                4      ICGx2 and ICGx4, BUFx4 or BUFx8      +0.2 to +5.6  -5.4 to 0.0
=============================  =====  ===================================  ============  ============

On the sign-off parasitics of the routed top, the page SRAMs' clocks lie
+2.3 to +3.7 ps from the top's mean at SS and -8.2 to +2.4 ps at FF
(release-1.3.1). Left where the tree builder put them, the slice's gates
clocked the register files 12 to 18 ps after the registers, and the slice's
tree builder, asked for 25 ps, spread the registers over 20.8 ps
(gate-place-1). It is now asked for 15 ps, under the slice's 25 ps bound.

The top's tree step and global route estimate clock wire by the kit's
extraction rules (``set_extraction_rules_file`` before the tree is built
and before global route), so the tree is balanced on the delays that its
routed wires will have: the tree step read 18.4 ps of skew at SS and the
routed top 20.0 ps on sign-off parasitics (release-1.3.1). Release 1.3 had
estimated by the wire values alone, which price clock wire at M5's
resistance where the trunks run on M6 and M7 and the leaf nets on M2 to M4,
and routing then moved its branches by 2.6 to 31.0 ps (clock-top-1).

The arrival of ``clk`` at the registers of each level, from that level's
clock pin, is given below in ps, the slice's from release-1.3 (whose slice
this is) and the top's from release-1.3.1. ``check-clock`` counts the
``clk`` pins of all registers and macros of the level, the slice's on the
flow's extraction and the top's on the sign-off parasitics. The sign-off
mean is that over the port registers, to which the port delays are referred.
The view figure is the clock-tree-path arc of the hand-off Liberty view at
20 ps of input slew, rise, least to most. ``pclk`` arrives at its port
registers 73.1 ps after its pin at SS, 52.6 ps at TT and 41.3 ps at FF
(release-1.3.1).

=====================================  ===========  ===========  ===========  ===========
Figure                                 Slice SS     Slice FF     Top SS       Top FF
=====================================  ===========  ===========  ===========  ===========
Mean, ``check-clock``                  245.8        140.6        411.1        247.5
Earliest to latest, ``check-clock``    239.9-252.8  134.3-148.1  400.9-420.9  237.5-258.4
Skew (flow bound 25)                   12.9         13.9         20.0         20.9
Mean at the port registers, sign-off   226.4        130.4        385.3        232.4
Clock-tree path of the timing view     200.2-223.3  118.3-136.3  364.3-395.9  220.5-247.9
=====================================  ===========  ===========  ===========  ===========

Release 1.3 read a top mean of 421.0 and 251.2 ps with 35.9 and 30.5 ps of
skew and a port-register mean of 394.4 and 235.8 ps, and a view path of
376.9-422.3 and 221.3-257.1 ps (release-1.3). Release 1.2 read 441.7 and
263.7 ps with 24.5 and 18.4 ps (release-1.2). The earliest of the top's
registers are now ``u_merge`` lane heads at SS and ``u_merge.held``
registers at FF, and the latest ``u_ingress.head_side`` registers at SS and
``u_dispatch.spine_side`` registers at FF, 9.8 and 10.9 ps after the mean
(release-1.3.1). Sign-off's clock check, which bounds only the port
registers, reads 19.7 ps of skew (33.4 ps in release 1.3).

The worst clock slew at a register pin is 26.4 ps in the slice and 40.8 ps
at the top, at TT against a limit of 60 ps (release-1.3 and release-1.3.1;
38.3 ps at the top in release 1.3). The port registers of ``clk`` lie
within 6.6 ps of their mean in the slice and 10.8 ps at the top, against a
limit of 50 ps (release-1.3, release-1.3.1).

The top's tree takes each slice clock pin as a sink whose insertion delay is
the clock-tree path of the slice's budget models, the slice reference
register's mean of early and late arrival (205.78 ps at SS, 122.23 ps at
FF). Before routing it places the pins 216.9 to 219.8 ps ahead of the top's
mean register arrival at SS and 123.9 to 126.7 ps ahead at FF (clock tree
stage, release-1.3.1). The routed result is given below in ps
(release-1.3.1, ``check-clock``), with the pin arrival derived as the
slice's register arrival less its mean above. ``check-clock`` holds the
mean late arrival over all the slice's registers (245.8 ps at SS), which
lies about 40 ps after the reference register's mean, so a tree that meets
the models puts the slices' registers some 12 to 16 ps after the top's mean
at SS; the bound is 25 ps. In release 1.3 they lay +13.9 to +24.0 ps from
it at SS and +4.1 to +15.5 ps at FF, the east pair about 10 ps after the
west pair.

============  =======  =======  =========================  =========================
Instance      Pin SS   Pin FF   Registers from mean, SS    Registers from mean, FF
============  =======  =======  =========================  =========================
``u_slice0``  181.7    116.9    +16.4                      +10.0
``u_slice1``  179.6    115.3    +14.3                      +8.4
``u_slice2``  180.5    115.9    +15.1                      +9.0
``u_slice3``  177.6    114.9    +12.3                      +8.0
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
of the routed netlists are listed below (signoff-3, ``check-scan-top``). An
inverting chain delivers each bit at ``scan_out`` inverted.

=========================  ====================================  =====  ===========  =========
``scan_in``, ``scan_out``  Chain                                 Flops  Shift clock  Inverting
=========================  ====================================  =====  ===========  =========
[2k] and [2k+1], k = 0..3  chains 0 and 1 of ``u_slice`` k       4,259  ``clk``      yes
[8]                        top chain 8                           3,386  ``clk``      no
[9]                        top chain 9                           3,386  ``clk``      no
[10]                       top chain 10                          3,385  ``clk``      yes
[11]                       top chain 11                          90     ``pclk``     no
=========================  ====================================  =====  ===========  =========

At the slice level the same two chains run from ``scan_in[1:0]`` to
``scan_out[1:0]``. The chains are stitched leaf by leaf after the clock tree,
and none ends on the first stage of a synchronizer. The longest needs 4,259
shift cycles, 42.6 us at the 10 ns shift clock. In shift mode ``scan_en`` is
1, which also opens the clock gates, and every port takes 40% of the shift
period outside the top. The flush of signoff-3 drove ``clk`` and ``pclk``
from one tester clock at 10 ns, with both resets low. It shifted 8,582 cycles
through all twelve chains and found no wrong or unknown bit
(``check-scan-top``), as did the slice's flush (``check-scan-slice``). The
flush of release-1.2 on the rebuilt top found the same twelve chains and no
wrong or unknown bit.

5.2 Scan-enable arrival
-----------------------

Sign-off holds ``scan_en`` at 0 in the functional mode and at 1 in shift
mode, so it times no edge of ``scan_en``. The layout flow times its edges only
at 1 GHz, which they miss by design (-123.8 ps of setup with ``scan_en`` free,
clock tree stage, signoff-3). At the top, ``scan_en`` drives a tree of 16
levels of nets with 599 buffers and inverters (placement, release-1.3; 20
levels in release 1.2) to the top's scan flops and clock gates, among them
the page SRAMs' gates, and to the four slices' ``scan_en`` pins. Each slice
has a further tree behind its pin, which the setup arc of ``scan_en`` in the
slice views carries.

The arrival at each scan-enable pin was measured in flat timing of the
routed design at SS with ``scan_en`` free (the ``enable`` run of ``make
flat-top``), as the delay after the ``scan_en`` port. Shift mode leaves
5,970 ps for it, the 10 ns period less the top's 4 ns scan port budget and
the 30 ps setup uncertainty. The figures of the ECO'd top are given below
(release-1.3, ``flat_enable_slow.log``). Release 1.2's top read at most
870.0 ps, with 10,275 pins at the top and 8,540 in each slice
(release-1.2).

=================  =================  ======================  ==============
Part               Scan-enable pins   Latest after the port   Margin
=================  =================  ======================  ==============
Top                10,279             813.9 ps                5,156 ps
``u_slice0``       8,552              450.3 ps                5,520 ps
``u_slice1``       8,552              555.1 ps                5,415 ps
``u_slice2``       8,552              439.6 ps                5,530 ps
``u_slice3``       8,552              558.6 ps                5,411 ps
=================  =================  ======================  ==============

The top's latest pin is ``u_merge.gen_lane[22].u_lane.out_skid[2]``'s SE
pin, and each slice's latest is ``u_cpl.p7_rows[54]``'s. The four page SRAM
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
the workload's activity are given below (the slice's from release-1.3,
whose slice this is, and the top's from the ECO'd top of release-1.3.1;
est.). The sum is that of ``check-ir-sum``, which adds the worst
drop of each level wherever it lies.

=====  ======  ======  ======  ======================================
Rail   Slice   Top     Sum     Worst place in the slice (um)
=====  ======  ======  ======  ======================================
VDD    0.22%   1.55%   1.77%   (47.36, 71.01), ``clkbuf_leaf_7__08903_``
VSS    0.23%   1.25%   1.49%   (47.36, 70.74), same cell
Limit  0.5%    2.5%    3%
=====  ======  ======  ======  ======================================

Release 1.3 read 1.58% and 1.29% at the top and a sum of 1.80% and 1.53%.
Release 1.2 read 0.46% and 0.42% in the slice, 1.97% and 2.22% at the top
and a sum of 2.43% and 2.64%, on VDD and VSS. Its worst places at the top
were ``u_page1`` at (146.8, 134.0) um on VDD and ``u_slice3`` at (241.8,
39.0) um on VSS. The slice's worst places are clock buffers at the north
end of a register file's pin channel. An M6 strap pair along the slice's
north core edge took that drop from 0.60% to 0.46% (rebudget-1), and with
the macro clocks gated it is about half that (release-1.3).

6.3 Macro power
---------------

The power assumed for each macro is given below. The specification takes 3 mW
for each register file and 5 mW for each page SRAM, and sign-off adds these
figures to each macro's Liberty power at the workload (release-1.3 and
release-1.3.1, est.).
With its clock gated, a macro's Liberty power is its leakage and the edges of
the cycles in which its port works.

======================  ===========  =============  =================  ==============
Macro                   Count        Specification  Liberty, workload  Sign-off total
======================  ===========  =============  =================  ==============
``fakeregfile_128x64``  6 a slice    3 mW           0.3 mW             3.3 mW
``fakeram_256x128``     4            5 mW           0.36 mW            5.4 mW
``rqp_slice``           4            40 mW          n/a                22.9 mW
======================  ===========  =============  =================  ==============

The slice draws 22.9 mW at TT, 19.8 mW of it in its register files, and the
register files' clock pins take 1.0 mW of that (release-1.3, est.). In
release 1.2 the slice drew 54.3 mW, of which the register files took 51.1 mW
and their free-running clock pins 32.3 mW (power-1). The spine, the ECO'd
top without its slices, draws 43.1 mW, 5.64 mW of it in its clock tree and
0.88 mW in the page SRAMs' clock pins (release-1.3.1), against 43.3, 5.45
and 0.88 mW in release 1.3 and 52.8, 5.31 and 10.76 mW in release 1.2. The
top with each slice counted at its own figure draws 134.7 mW (134.9 mW in
release 1.3, 270.0 mW in release 1.2). Of the spine's figure, about 4.4 mW
are the clock pins of 3,634 ``u_merge`` registers behind seven clock gates
that the workload never closes (release-1.3.1, section 8; est.). Over the window of full-rate traffic of power-1
(``signoff/rqp_slice_busy.toml``) the slice draws 52.9 mW, against 68.7 mW
in release 1.2. The 12 macro gates of a slice draw 5 uW and the 4 of the
top 9 uW. The sign-off totals of the macros now lie within 0.4 mW of the
specification's figures.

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
reference pin near that mean in the hand-off SDC. The ports meet input setup
by +86.3 ps at SS (``desc_valid``), output setup by +152.7 ps, input hold by
+8.3 ps at FF (``desc_data[10]``) and output hold by +50.6 ps, with 7.5 ps
of clock skew over the 2,158 port registers against 50 ps (signoff-3).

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
slice's mean register clock arrival without the driving cell, 191.00 ps at
SS and 112.47 ps at FF, and the delay of each output buffer with no load
outside. ``flow/slice_budget.py --model`` then writes the models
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
buffers (eco-1). On the top of release 1.3.1 it resized one cell for its
10 ps setup margin and added none (release-1.3.1).
``signoff/rqp_top_eco.toml`` signs the result off with the top's limits and
a ``[frozen]`` table that keeps the logic, pins and outline of the routed
top. Flat timing of the ECO'd top of release 1.3.1 on sign-off parasitics
is given below in ps (release-1.3.1, ``check-flat-timing``, functional
mode). The top's own paths read +23.3 ps of setup and +8.8 ps of hold.

=======================  ============  ============  ============  ============
Paths                    ``u_slice0``  ``u_slice1``  ``u_slice2``  ``u_slice3``
=======================  ============  ============  ============  ============
Setup across its pins    176.0         144.9         156.7         124.6
Setup inside             73.2          73.2          73.2          73.2
Hold across its pins     44.2          40.2          42.6          38.6
Hold inside              10.1          10.1          10.1          10.1
=======================  ============  ============  ============  ============

The top of release 1.2 (top-route-4) read 100.5 to 164.9 ps of setup and
32.3 to 39.0 ps of hold across the pins, and 24.7 and 13.8 ps inside, with
the slice of that release.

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
dividers, takes the clock arrival of each midway between early and late,
and picks the register whose arrival lies nearest the mean at every corner
loaded (the largest gap over the corners decides, ties by name). The
delays count from that register's clock arrival, late for the maximum and
early for the minimum delays. Sign-off loads one corner a session, so the
register can differ by corner. The registers of ``clk`` and their arrivals
are given below in ps, in the functional mode, as read on release 1.3.1
(``runs/release-1.3.1/port_reference.tcl``): the register that the
constraints as applied in the sign-off command's timing runs of each level
name, and its arrivals in a separate timing session of each corner on that
run's layout, parasitics and constraints. Their midpoints equal the
reference figures of the sign-off command's own timing facts to 0.05 ps.
The slice is release 1.3's.

===========  ======  ======================================================  ======  ======
Level        Corner  Reference register                                      Late    Early
===========  ======  ======================================================  ======  ======
rqp_slice    SS      ``u_alloc.p5_sequence[0]``                              242.6   210.3
rqp_slice    TT      ``u_realign.p6_below_headroom[24]``                     176.9   152.7
rqp_slice    FF      ``u_in.p4_beat[233]``                                   139.6   121.3
rqp_top      SS      ``u_ingress.skid_data[421]``                            411.4   359.3
rqp_top      TT      ``u_page_table.entry_row[2][13]``                       305.7   270.3
rqp_top      FF      ``u_merge.gen_lane[0].u_lane.west_skid[6]``             247.2   217.7
===========  ======  ======================================================  ======  ======

``pclk``'s reference registers at the top are ``u_apb.request_wdata[10]``
at SS (78.7 and 67.5 ps), ``u_bridge.request_toggle`` at TT (56.5 and 48.7)
and ``u_apb.request_wdata[29]`` at FF (44.3 and 38.3). The ECO'd top of
release 1.2 took ``u_dispatch.spine_data[508]`` at SS (441.1 and 386.3
ps), ``u_merge.gen_lane[5].u_lane.west_skid[5]`` at TT (328.0 and 287.7)
and ``u_merge.gen_lane[49].u_lane.out_skid[2]`` at FF (264.6 and 230.2);
the slice of release 1.0 took ``u_skid.g_entry[2].line[49]`` at SS (227.4
and 192.6 ps). The top's tree of release 1.3.1 is about 30 ps shorter at
SS than release 1.2's, and the port delays of the top count from these
earlier arrivals. The slice's figures count the constraints' driving cell
on ``clk``. The hand-off SDCs were written in a session with the slow
corner alone, on the flow's extraction, and name the register that it
found, with no call of the helper. The slice's source constraints source
the helper by its absolute path on the build machine, so the table above
stands in for it where the source form is read elsewhere.

8 Views and their limits
========================

8.1 Corners and driving cell
----------------------------

The Liberty views and parasitics come at the slow (SS), typical (TT) and fast
(FF) corners, each Liberty view written in a session with that corner alone
loaded. The GDS, abstract and netlist serve all corners, and the SDCs come by
mode with the OCV and macro derates in them. The kit's extraction rules have
one RC corner. The three SPEF files therefore carry the same parasitics, and
sign-off reads 42.4 pF of wire capacitance in the slice and 184.5 pF in the
top at each corner (signoff-3). Sign-off times both modes at SS, TT and FF
with 5% OCV.

The Liberty views are written without the driving cell of the constraints,
because the view writer counts the clock port's driving cell into every arc.
Each arc starts at the pin with the slew that the level above gives it.
Without the driver the slice alone reads +4.4 ps of hold slack at FF at its
inputs, against +11.8 ps with it (slice-route-1). The hand-off SDCs keep the
driving cells. The top's sign-off sees the inside of a slice only through
the view's minimum-period arc, +18.0 ps at SS (signoff-3), and flat timing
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
  signoff-3).
* All power and IR-drop figures of section 6.

8.3 Open items
--------------

Release 1.3.1 is not signed off, on the sign-off command's drc alone. In
release-1.3.1 the slice gave SIGNOFF PASS, also under the release bars. The
routed top gave SIGNOFF OPEN, with 29 checks passed and drc open, and the
ECO'd top SIGNOFF OPEN with 30; their runs under the release bars, which
allow nothing open, are given in release-1.3.1. Every own check passes.
The open items of ``signoff/pending`` are given below.

=============================  ===============================================  ========================
Item                           Figure and cause                                 Stand-in
=============================  ===============================================  ========================
``rqp_top:drc:rule/M4.S.2``    58 markers within the slices' register files,    ``check-nested-drc``
                               whose LEF pins the deck draws at the slice but
                               not at the top (release-1.3.1; 42 in
                               release-1.0 to release-1.3)
``rqp_top:drc:rule/M4.W.3``    2,608 markers, same cause (release-1.3.1;        ``check-nested-drc``
                               2,582 before)
``rqp_top_eco:drc:rule/...``   the same two rules with the same 58 and 2,608    ``check-nested-drc``
                               markers in the ECO'd top, which holds the same
                               slice layout (release-1.3.1)
``cells-kinds``                3,549 design repair buffers (945 in release      ``make
                               1.1) and 682 input port buffers (656): they      report-cell-kinds``
                               rose in release 1.2 by cells that changed
                               name, not count (top-route-4); the 317 added
                               in release-1.3 and 192 more in release-1.3.1
                               are slew repair buffers on the nets across a
                               slice edge, where setup repair now buffers
                               less (release-1.3.1)
=============================  ===============================================  ========================

Outside that list, the enables of seven ``u_merge`` clock gates open
whenever their stage can take a beat, not only when one arrives, so the
workload, which never stalls the host port, never closes them: 3,634
registers run at the full clock rate, about 4.4 mW of clock pin power
(release-1.3.1, section 8; est.). This is a matter of power alone; the RTL
is frozen.

``check-nested-drc`` places each marker of the two rules within a register
file, and fails on a marker placed in the spine, and passed on the ECO'd
top of release-1.3.1. In signoff-3, release-1.0 and release-1.3.1 the deck
ran on 179 of the top's 891 windows and 36 of the slice's 128, and a second
draw of signoff-3 (``--seed 7``) on 179 other windows of the top showed the
same two rules only. No tool outside the project read the hand-off views.
