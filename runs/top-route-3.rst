.. -----------------------------------------------------------------------------
.. top-route-3.rst : top run 3, tighter clock tree and hold margin
.. -----------------------------------------------------------------------------

=================================================
Top run 3: tighter clock tree and hold margin
=================================================

The top was rebuilt from its floorplan to GDS, views and flat timing with two
changes of its settings, on the same slice as runs/top-route-2.rst (the
slice's routed DEF and netlist came out byte-identical when rebuilt). The
run is ``make gds-top flat-top picture-top views-top`` at commit 12f3aee.
Both changes were first tried in scratch builds of the same commit, and the
committed build came out byte-identical to the chosen one.

.. image:: top-route-3.png
   :width: 800

1. Causes
=========

The own clock check of run 2 read 25.5 ps (SS) and 25.2 ps (FF) of skew over
the top's registers and SRAM clock pins, over the 25 ps that the flow asks
of the tree builder, and the slices' registers were clocked 14 to 17 ps after
the top's mean at SS. The tree builder had been given the same 25 ps as its
own bound, and it reports that routing may add about 23 ps to a tree that it
builds to 16.5 ps.

Asking the tree builder for 18 ps brought the routed skew under the bound,
but the flat run then read -0.06 ps of hold at FF from ``desc_data[39]`` to
``u_desc.entry_address[2][33]``. The same path meets hold by 12.4 ps in the
top's own session. The input ports are timed against the mean clock arrival,
which the flat session sets 12.4 ps earlier (218.4 against 230.8 ps), and the
top's hold was repaired only to a 5 ps margin.

2. Fixes
========

* The tree builder is asked for 18 ps (``clock_tree_skew``), while the clock
  check still holds the routed tree to 25 ps (``clock_max_skew``).
* Hold is repaired to 15 ps in place of 5 ps. A 10 ps margin was also tried
  and left +1.7 ps flat.

3. Results
==========

The figures of the three builds are compared below. Slack is from the
flow's own extraction, setup at SS and hold at FF. Skew is the clock check's
figure over the top's registers and SRAM clock pins at SS on the flow's
parasitics.

===================================  ============  ==============  ===============
Figure                               Run 2         Tree at 18 ps   Run 3 (15 ps)
===================================  ============  ==============  ===============
Tree skew, tree builder              16.5 ps       10.5 ps         10.5 ps
Register skew, routed, SS            26.7 ps       20.4 ps         not rerun (1)
Slices' registers from top's mean    +13 to +14    -5 to +2 ps     not rerun (1)
Hold buffers after the tree          3,699         3,626           3,680
Setup slack, top alone               +53.8 ps      +57.1 ps        +64.7 ps
Hold slack, top alone                +8.2 ps       +12.4 ps        +15.1 ps
Flat hold slack, FF                  +2.9 ps       -0.06 ps        +2.8 ps
Flat setup across slice pins, SS     +54.7 ps      +96.8 ps        +67.2 ps
Router check, wiring check           0, 0          0, 0            0, 0
===================================  ============  ==============  ===============

(1) The clock check runs on the sign-off parasitics in ``make signoff``; its
figures are in runs/signoff-2.rst.

The tighter tree adds insertion delay: the clock check's mean register
arrival at SS rose from 407 to 443 ps with the tree at 18 ps.

Global routing left 31,257 tracks over the reduced capacity and none over
the real one, with 6.7% of the die above what detailed routing can fill and
the tightest gcell at 123%, near (125.4, 100.3) um. Detailed routing ended
with no marker. Inside the slices the worst flat slack is the same in every
copy (+46.1 ps setup, +13.2 ps hold), as in run 2.

4. Not checked
==============

* The flat hold slack stays thin (+2.8 ps, on ``desc_data[62]``), because
  the flat session's reference arrival for the ports is earlier than the
  top's own. The cause of that difference was not followed further.
* Every figure into or out of the page SRAMs and the slices' register files
  rests on their typical-only views and is an estimate.
