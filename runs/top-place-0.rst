.. -----------------------------------------------------------------------------
.. top-place-0.rst : first placement of the top
.. -----------------------------------------------------------------------------

===================================
Top run 0: placement on a stand-in
===================================

The top was floorplanned with its four slices as blocks (north R0, south MX)
around a 112 um spine, the page SRAMs upright in one column (MY, R0, MY, R0)
and the ports at the west and east ends in lane order, then placed
timing-driven at 1.0 GHz with ideal clocks (``make place-top``). No run used
the routed slice's views. Runs E and F differ only in the slice abstract:
E used a 151.74 x 75.87 um block with budget-only timing, F a LEF and Liberty
drawn from the placed slice database.

The figures of the runs are given below.

===  ===================  ===============  =========  ========  ============
Run  Slice abstract       WNS / TNS (ps)   Hold (ps)  Overflow  Placed cells
===  ===================  ===============  =========  ========  ============
A    stand-in, no repair  -156.5 / -17464  n/a        0         32,294
E    stand-in             -26.5 / -176.7   -19.0      0         32,608
F    from placed slice    +4.4 / 0         -19.2      0         50,143
===  ===================  ===============  =========  ========  ============

In run A the worst path ran from a slice's ``in_ready`` through the dispatch
and refill arbitration into the 128-bit entry-register enable, eight levels
after a slice output charged its full budget. Timing repair at placement
cleared it and is now part of the placement stage. In run E every failing
endpoint was a scan port timed in the functional mode. In run F the closest
path was ``scan_en`` to the east slices (+4.4 ps).

With real slice pins about 19,000 repeaters were added, 6,500 of them on
the 512-bit beat broadcast to the four slices and about 7,000 on the slices'
host-write outputs and the merge lanes. The page SRAMs stand in one column
because they may not be turned by 90 degrees. A 30% density cap on the strips
above and below them left those strips empty and overflowed 74 to 212 edges
at the channel mouths, so it was dropped. The die is 311.58 x 263.79 um.
Scan swap, clock tree and routing of the top were not part of this run.

.. image:: top-place-0.png
   :width: 600
