.. -----------------------------------------------------------------------------
.. top-place-1.rst : top placement and clock tree on the routed slice
.. -----------------------------------------------------------------------------

===============================================================
Top run 1: placement and clock tree on the routed slice's views
===============================================================

The top was floorplanned and placed again on the routed slice's own abstract
and timing views (``build/rqp_slice/views``), then scan-swapped, stitched and
taken through its clock tree (``make cts-top``). The die follows the slice,
which is 156.06 x 78.03 um: two slices and an 8.10 um channel give 320.22 um,
two slices and the 112 um spine 268.11 um. The north slices stand R0 and the
south ones MX, all on the 0.432 um grid of the slice's M3 and M5 pins. The
slice's views were rebuilt by its own flow twice during this run, and the
figures below are from the views written at the last of these.

1. Placement
============

The swap after the floorplan replaced all 10,229 flops by their scan twins.
After global placement the flops were stitched by location into three
chains on ``clk`` (``scan_in[10:8]``) and one on ``pclk`` (``scan_in[11]``)::

    scan chain 8 on clk: 3380 flops, ends on u_ingress.head_data\[127\]$_DFF_P_
    scan chain 9 on clk: 3380 flops, ends on u_ingress.head_data\[370\]$_DFF_P_
    scan chain 10 on clk: 3379 flops, ends on u_merge.gen_lane\[63\].u_lane.lane_out\[8\]$_DFF_P_
    scan chain 11 on pclk: 90 flops, ends on u_apb.apb_rdata\[21\]$_DFFE_PP_

No chain ends on a synchronizer's first stage. The slices' chains run from
``scan_in[2k+1:2k]`` through ``u_slicek`` to ``scan_out[2k+1:2k]`` as the
netlist wires them, and the script checks that before placement. Every
switching port has a buffer of its own. Repair built the ``scan_en`` tree
with 1,005 buffers in 12 levels and at most 32 loads on a net.

The timer counts the first stages of the two reset synchronizers as
unconstrained, because their paths start at a port without a clock. Both
are bounded by the 1 ns ``set_max_delay`` of the constraints, so the
placement script now fails only on an endpoint that no check reaches.

At placement, with ideal clocks, setup is met by 12.5 ps at SS with no
negative slack. The closest paths are ``scan_en`` to the east slices'
``scan_en`` pins. The global route left no gcell edge short of tracks, and
9.4% of the die asks for more than detailed routing can fill, most of it
beside the page SRAM column. The first placement of this run, on the views
written before the last rebuild, read -59.6 ps at ``u_slice1/scan_en``, where
the port reached the pin through 340 ps of the ``scan_en`` tree.

2. Clock tree
=============

The tree builder buffers the wire from the west-end pin and branches at the
centre of the sinks. It takes the slices' clock pins as sinks with the
slice's insertion delay from their Liberty views, and the page SRAMs' clock
pins as ordinary sinks, so no SRAM sits on an early macro tree::

    clock root clkbuf_1_0__f_clk at 136.1 138.5 um after 2 trunk buffers, die centre 160.1 134.1 um, 5 branches
    mean register arrival slow 403.0 ps
    clock pin u_slice0/clk   slow  176.9 ps, -226.1 ps from the registers' mean
    clock pin u_slice1/clk   slow  190.7 ps, -212.3 ps from the registers' mean
    clock pin u_page_table.u_page3.u_macro/clk         slow   +6.4 ps from the registers' mean

The slice's registers sit 210 ps behind its clock pin at SS and 122 ps at
FF, so the slices' registers arrive 16 ps before the top's mean to 2 ps
after it at SS, and 8 ps before to 5 ps after at FF. The page SRAMs' clock
pins lie within 9 ps of the mean at both corners. ``pclk`` has a tree of 9
buffers at 92 ps. The root stands 24 um west of the die centre, at the
centre of the sinks, because the tree builder places it there.

Hold repair after the tree added 4,401 buffers. Setup then fails only on
``scan_en`` paths, which are static in the functional mode:

======================================================  =========  ==================================
End                                                     Slack      Path
======================================================  =========  ==================================
``u_apb.apb_rdata[16]/SE``                              -20.9 ps   ``scan_en`` (clk) into the 1 ns
                                                                   bound to ``pclk``
``u_slice1/scan_en``, ``u_slice3/scan_en``              -17.8 ps   ``scan_en`` to the east slices
``u_merge...east_skid[6]/SE``                           +4.7 ps    ``scan_en`` into the merge lanes
``u_desc.count[2]/D``                                   +7.3 ps    ``desc_valid`` into the FIFO count
======================================================  =========  ==================================

The paths to the APB flops start at the ``clk`` reference register's late
arrival (447 ps) and still end at the 1 ns bound, because the bound ignores
clock latency only on the clocks, not on the port's reference pin. The paths
to the east slices have 212 ps for about 300 um after the 400 ps budget of
``scan_en`` outside the top and the 600 ps that the slice keeps for it. A
branch of its own for each of the two groups, taken from the port ahead of
the tree, was tried and made both worse (-40.5 ps and -38.0 ps), so it was
dropped. Both are budgets of the constraints.

3. Figures
==========

The figures of the run are given below. Setup is at SS and hold at FF; the
placement uses ideal clocks.

==================  =========  ========  =========  ========  ==============
Stage               Setup      TNS       Hold       Overflow  Cells, area
==================  =========  ========  =========  ========  ==============
Placement, first    -59.6 ps   -96 ps    n/a        0         49,596
Placement           +12.5 ps   0         n/a        0         48,031, 7,230 um2
Clock tree          -20.9 ps   -729 ps   +7.1 ps              61,533 um2 (1)
==================  =========  ========  =========  ========  ==============

(1) The design area of the report, which counts the four slices and SRAMs.

The placed cells take 24.4% of the spine beside the SRAMs. The supply drop
estimate at placement, with 40 mW a slice and 5 mW an SRAM fed at the bumps
along the M9 straps, is 1.32% on VDD and 1.81% on VSS.

4. Not checked
==============

* ``signoff run --early`` was not run on this placement.
* The chains were not flushed in simulation, and they are stitched by
  location only, so hold repair added buffers on shift paths between leaves.
* Every figure into or out of the page SRAMs and the slices' register files
  rests on their typical-only views and is an estimate.
