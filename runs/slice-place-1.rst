.. -----------------------------------------------------------------------------
.. slice-place-1.rst : first placement of the slice
.. -----------------------------------------------------------------------------

===============================
Slice run 0: first placement
===============================

The slice netlist at ``SKID_DEPTH`` 3 was floorplanned to a 2:1 outline at
53% of cells (counted at their scan-cell area), taps and macros, with the six
register files in facing pairs behind the control band and every pin on the
south edge in byte-lane order. Flops were swapped for scan cells, the two
chains stitched by location (3,940 and 3,939 flops) and the design placed
timing-driven at 1.0 GHz (``make place``).

The figures before and after timing repair are given below.

=====================  =============  =============
Figure                 repair_design  repair_timing
=====================  =============  =============
Worst setup slack      -161.7 ps      +14.5 ps
Total negative slack   n/a            0
Hold (ideal clocks)    n/a            -6.7 ps
Global-route overflow  n/a            0
Utilization            52.8%          54.4%
=====================  =============  =============

The worst path before repair ran from the ``rst_n`` port into the 32-bit
counters of ``u_cfg``. The port was the synchronous reset of about 3,000 flops
and synthesis had folded it into the counters' increment chains after its
600 ps input budget. The slice now registers ``rst_n`` once at its input, and
the next run (runs/slice-route-1.rst) no longer shows reset paths at the top
of the list. The next paths were the cursor forwarding compare (+44 ps) and
``scan_en`` into the scan-enable pins (+41 ps), which the functional mode
times at 1 GHz because the flow leaves ``scan_en`` free.

The global route left no overflow. Its tightest spot is over the outer
completion register file, where only M5 and M6 pass. The equivalence checker
proved the placed netlist equal to the RTL with ``scan_en`` held at 0 and
``rst_n`` low for the first two clocks. Clock tree, hold repair and routing
were not part of this run.
