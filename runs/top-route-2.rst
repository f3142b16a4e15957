.. -----------------------------------------------------------------------------
.. top-route-2.rst : top run 2, placement to GDS and flat timing
.. -----------------------------------------------------------------------------

=================================================
Top run 2: placement to GDS and flat timing
=================================================

The top was placed, given its clock tree, routed, filled, checked and merged
with the slice's stream, and then timed flat with its four slices
(``make route-top gds-top flat-top picture-top``). The run carries the four
fixes that top run 1 called for. The RTL and the slice were rebuilt twice
while it ran, so the slice's views and stream were copied aside for the last
build and the top's rules were pointed at the copy (``SLICE_VIEWS`` and
``SLICE_GDS``). In that slice the top has 10,247 flops, and the slice itself
is routed clean with 15.4 ps of setup slack and 13.2 ps of hold slack. The
same scripts on the slice before its last rebuild gave +49.9 ps and +10.1 ps
on the extracted top, against +53.8 ps and +8.2 ps below.

Detailed routing reached no marker, the wiring and the router's own check
are clean, and the extracted top meets setup by 53.8 ps at SS and hold by
8.2 ps at FF. Flat timing with the routed slice netlist and its parasitics in
all four places meets setup and hold at every instance.

.. image:: top-route-2.png
   :width: 800

1. Fixes from run 1
===================

1.1 Edge repair
---------------

The router's repair sharpens the edges of every net that runs into or over a
hardened block, which no limit of the constraints asks for. It is turned off
by a router setting that the make rules pass to the placement, clock tree and
routing scripts. Design repair on the global routes then added 125 buffers on
124 nets, against 24,112 on 21,356 nets in run 1, and the placement's own
repair 1,556 buffers against 3,882.

1.2 Chains by clock leaf
------------------------

After the tree the top's chains are stitched again leaf by leaf, as the
slice's are: 371 leaves on ``clk`` in three chains of 3,385 and 3,386 flops,
and 5 leaves on ``pclk``. No chain ends on the first stage of a synchronizer.
The new chains left 29 repair buffers without load, which were removed. Hold
repair after the tree added 3,699 buffers, against 4,401 in run 1, and its
closest ends, a functional input and a scan input, meet hold by 11.0 ps.

1.3 scan_en in the functional mode
----------------------------------

The functional constraints now hold ``scan_en`` low by case analysis when
sign-off sets ``scan_enable``, as the slice's do, and the flow leaves it
unset. With ``scan_en`` free, its 400 ps port budget to the east slices and
into the ``pclk`` flops led every setup repair of run 1. Sign-off holds
``scan_en`` constant in both modes, so these paths are timed in neither. Setup
is therefore repaired with ``scan_en`` held low, and hold with it free.
Holding it low keeps the setup and hold checks at the scan inputs, whose slack
on run 1's tree database was the same either way at
``u_dispatch.spine_data[253]/SI``. The routed repair, which does setup and
hold in one call, therefore runs with ``scan_en`` held low throughout. Run 1's
tree database read +6.9 ps of setup slack with ``scan_en`` held low, where it
read -20.9 ps with it free.

1.4 Density around the page SRAMs
---------------------------------

In run 1 the global route was most crowded in the strips above and below the
SRAM column (140% of what detailed routing can fill at (152.8, 88.9) um),
where the cells stood at 30 to 40% density and at 50 to 77% on the column's
flanks. Global placement now holds the two strips over the column's width to
20% and a 15 um flank on either side of the column to 40%, by blockages that
are removed again before legalization. The strips now hold cells at about
10%. The congestion reported in the strips fell from 17,661 to 12,596 tracks
over the reduced capacity, and over the SRAMs, where the west-east wires have
only M6, from 13,572 to 11,470.

2. Routing and checks
=====================

Global routing held back a quarter of every layer and left 32,237 tracks over
that reduced capacity and none over the real one, with 6.7% of the die above
what detailed routing can fill and the tightest gcell at 123%, near (149.3,
111.7) um. Setup on the global routes read -102.1 ps before repair, at the
write data of ``u_page3``, and +6.5 ps after it. The SRAM's write data, the
beats into ``u_slice3`` and the page table's entry registers were the last
ends to close. Hold repair on the global routes added 2,457 buffers and left
+11.1 ps. Detailed routing went from 5,554 markers to none in 13 passes (71 s
on six threads). After fill, the wiring check reports 0 faults and the
router's check 0 violations. ``final.odb``, ``final.def`` and ``final.v`` are
written before extraction, and the DEF and the merged GDS lie where the
sign-off configuration of the top looks for them.

The first GDS merge placed the two mirrored slices one slice height below the
die, at y = -78.03 to 0 um. The merge script named the slice's LEF by a path
relative to the project, which the reader resolves from the DEF's folder, so
the slice became a cell without a size and its mirrored copies were shifted by
their own height. The LEF is now given by its full path, and the merge fails
if any instance lies outside the die. With the old path the check fails on
both mirrored copies. The merged stream has the slice cell (156.06 x 78.03 um)
at all four places inside the die, and the SRAMs and register files as empty
cells, since the kit has no layout for them.

3. Timing
=========

The extracted timing of the top, on the slice's timing views, is given
below. The setup end is ``u_desc.count[2]`` behind ``desc_valid`` and the
hold end ``u_desc.entry_address[0][19]`` behind ``desc_data[25]``.

========================  ===========  ===========
Figure                    SS           FF
========================  ===========  ===========
Setup slack               +53.8 ps     +217.6 ps
Hold slack                +28.2 ps     +8.2 ps
Total negative slack      0            0
Mean register arrival     381.4 ps     232.6 ps
========================  ===========  ===========

No slew, capacitance or fanout limit is broken. Flat timing reads the routed
top and slice netlists, the top's parasitics and the slice's for each copy,
one corner a session, with ``scan_en`` held low as sign-off holds it. The
figures by slice are given below. Inside, the worst setup path is the same in
every copy (``u_alloc.p5_strides_m1[2]``), since the clock offset cancels.

============  ============================  ===========================
Instance      Setup at SS, across / inside  Hold at FF, across / inside
============  ============================  ===========================
``u_slice0``  +83.8 / +46.1 ps              +42.3 / +13.2 ps
``u_slice1``  +54.7 / +46.1 ps              +40.5 / +13.2 ps
``u_slice2``  +139.8 / +46.1 ps             +33.7 / +13.2 ps
``u_slice3``  +79.0 / +46.1 ps              +38.1 / +13.2 ps
============  ============================  ===========================

The worst flat hold slack is +2.9 ps, on the same descriptor path that reads
+8.2 ps in the top's own session. The reference arrival of the port is
213.6 ps in the flat session and 218.9 ps in the top's, and the cause of the
difference was not followed up.

4. Figures
==========

The figures of both runs are compared below. Run 1 stopped in the repair on
the global routes.

=====================================  ==================  ==================
Figure                                 Run 1               Run 2
=====================================  ==================  ==================
Buffers of the placement repair        3,882               1,556
Setup after the tree, SS               -20.9 ps (1)        +43.3 ps
Hold after the tree, FF                +7.1 ps             +11.0 ps
Hold buffers after the tree            4,401               3,699
Buffers of design repair, global       24,112              125
Setup on global routes, after repair   -173.9 ps           +6.5 ps
Hold on global routes, after repair    -134.9 ps           +11.1 ps
Die above what routing can fill        7.4%                6.7%
Tightest gcell                         140%                123%
Setup, extracted, SS                   not reached         +53.8 ps
Hold, extracted, FF                    not reached         +8.2 ps
Router check, wiring check             not reached         0, 0
Spine cells at placement               48,031              38,279
Spine cell area at placement           7,230 um2           6,227 um2
=====================================  ==================  ==================

(1) With ``scan_en`` free. Read again with it held low, +6.9 ps.

The routed spine holds 44,012 cells in 6,879 um2 besides fill and taps. The
supply drop estimate at placement is 1.31% on VDD and 1.30% on VSS, within
the top's 2.5% share.

5. Not checked
==============

* ``signoff`` was not run on this layout. Its functional mode holds
  ``scan_en`` low only once its configuration passes ``scan_enable``.
* With ``scan_en`` free, its paths miss the 1 ns period by 408.4 ps after the
  tree. Its tree has 17 levels of buffers and inverter pairs at placement,
  and at the 10 ns shift period it settles with margin, but no mode of
  sign-off times it.
* Antennas were left to the routed repair and were not checked on their own.
* The chains were not flushed in simulation.
* Every figure into or out of the page SRAMs and the slices' register files
  rests on their typical-only views and is an estimate.
