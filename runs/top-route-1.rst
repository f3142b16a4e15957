.. -----------------------------------------------------------------------------
.. top-route-1.rst : top routing from run 1, stopped at global route
.. -----------------------------------------------------------------------------

=================================================
Top run 1: routing, stopped at the global route
=================================================

The clock tree database of top run 1 was taken into routing
(``make route-top``). The run was stopped during repair on the global
routes, before detailed routing, because setup and hold no longer converged.
No routed database, GDS or flat timing exists from it.

1. Global route
===============

With a quarter of every layer held back, the global route ended with no gcell
edge short of real tracks. M6 carries most of the load (57% of its reduced
capacity), and 7.4% of the die asks for more than detailed routing can fill,
most of it at the south end of the page SRAM column near (153, 89) um, where
the placement packs the strip between the SRAMs and the south slices. On the
global routes setup read -156.7 ps and hold -13.2 ps, against -20.9 ps and
+7.1 ps after the tree.

2. Cause
========

Design repair on the global routes added 24,112 buffers on 21,356 nets and
resized 15,789 cells. Most of them answer a rule of the router's own repair
for nets that run into the slices or along them, which sharpens their edges
against switching neighbours. No limit of the specification or the
constraints asks for it. The buffers pushed setup to -786.6 ps over 9,031
ends. Setup repair then removed 8,655 buffers and came back to about -74 ps
by its own count (-167.3 ps by the timer), with the page row into the
slices (``u_sliceK/in_page``) as the worst ends. Hold repair after it stopped
at -134.9 ps on scan inputs of the page table's entry registers, where
setup repair had taken out the hold buffers of the tree stage::

    final |  0 |  56 |  0 | +0.0% | -134.921 | -1577.304 | u_page_table.entry_row\[2\]\[69\]$_DFFE_PP_/SI
    Making room for hold cells moved others: the worst setup slack went from -167.320 to -173.891.

The figures are given below.

=============================  ==========  ==========  ==========
Figure                         After tree  Global      Stopped
=============================  ==========  ==========  ==========
Setup, SS                      -20.9 ps    -156.7 ps   -173.9 ps
Hold (1)                       +7.1 ps     -13.2 ps    -134.9 ps
Buffers added by repair                    24,112
Edges short of real tracks                 0
=============================  ==========  ==========  ==========

(1) At FF after the tree, over both corners on the global routes.

3. Fix for the next run
=======================

* Turn off the repair's edge sharpening on nets into and over the slices
  for the global-route and routed repairs. It is a setting of the router,
  so it goes into the make rules with the router's other settings.
* Stitch the top's chains again after the tree, leaf by leaf, as the slice
  does, so that shift paths need few hold buffers and setup repair has none
  to take out.
* Keep the strips above and below the page SRAM column for the lane cells
  and the broadcast, and spread the rest of the spine's cells by a lower
  placement density beside the column.

4. Not checked
==============

Detailed routing, fill, the wiring and router checks, the GDS merge with the
slice's stream and the flat timing of the top with its four slices were not
reached, so no DRC count, routed slack or flat slack per slice exists for
this run.
