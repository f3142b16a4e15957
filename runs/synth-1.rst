.. -----------------------------------------------------------------------------
.. synth-1.rst : first synthesis of both levels
.. -----------------------------------------------------------------------------

=================================
Synthesis run 1: cells per level
=================================

Both levels were synthesized at the slow corner with RVT and LVT cells, the
slice alone and the top with the slice as a black box (``make synth-slice
synth-top``, registers kept by name). The counts were taken at the first
synthesis and then once for each legal write-skid depth.

The cell counts are given below.

===========================  ======  =========  =======================  ======
Netlist                      Cells   Registers  Area (um2, with macros)  Plan
===========================  ======  =========  =======================  ======
rqp_slice, SKID_DEPTH 2      20,463  n/a        n/a                      26,000
rqp_slice, SKID_DEPTH 3      21,044  7,792      5,184                    26,000
rqp_slice, SKID_DEPTH 4      21,893  n/a        n/a                      26,000
rqp_top, slice as black box  27,100  9,065      9,764                    15,000
===========================  ======  =========  =======================  ======

The synthesis estimate of the layout missed the clock by 5 ps on the slice
(``hw_valid`` output) and met it with no margin at the top.

No legal depth brings the slice to its planned 26,000 cells, so
``SKID_DEPTH`` was set to 4, the nearest, and the planned slice size is
corrected in the specification. The top is 1.8 times its plan because the
write merge holds seven 634-bit stages and four-entry completion holds per
slice (5,976 of its 9,065 registers). Nothing was padded or cut. The block
total, 4 x 21,893 + 27,100 = 114,700 cells before layout, is near the
planned 119,000 although the split between the levels differs.

The later slice netlist (registered reset input, ``SKID_DEPTH`` 4) has 22,244
cells, 8,514 of them registers (runs/slice-route-1.rst).
