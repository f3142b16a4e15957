.. -----------------------------------------------------------------------------
.. gate-place-1.rst : macro clock gates placed in both clock trees
.. -----------------------------------------------------------------------------

==========================================================
gate-place-1: the macro clock gates in both clock trees
==========================================================

Release 1.3 clocks every macro through a clock gate of its own (2dec4ee),
because the macro clock pins took 51.8% of the top's power while no port was
enabled in more than 8.5% of the cycles (power-1). ``rqp_ram_1r1w`` has one
``rqp_clock_gate`` for each port, opened by ``read_enable`` or
``write_enable``, and ``rqp_ram_sp`` has one opened by ``enable``. Each gate
takes ``scan_en`` as its test enable, which ``rqp_page_table`` now receives
from ``rqp_top``. That puts 12 gates in each slice, in front of the ``rclk``
and ``wclk`` pins of its six register files, and 4 at the top, in front of
the page SRAMs. No port of ``rqp_slice`` or ``rqp_top`` changes.

This record follows the gates through the layout of both levels: the enable
paths into the gates at SS, the hold at the macros' input pins at FF in both
modes, the arrival of each macro clock against the registers' mean, and the
skew of the trees that now carry gated branches. The flow's margins are 0 ps
of setup and 10 ps of hold. ``flow/gate_paths.tcl`` (``make
gate-paths-slice``, ``make gate-paths-top``) reads all of these on the placed
and the tree databases. Items 1 to 4 below are the builds that led to
9870ce8. Their logs were later overwritten, so their figures are those read
at the time. The committed flow (9870ce8) was then built by make, and
sections 3 to 5 give that build's figures, which are item 4's.

1. Cause and fix
================

Item 1 built the trees with each gate where the tree builder left it, on a
leaf. A gate's own delay then clocked the register files 12 to 18 ps after
the slice's registers at SS. The slice's tree step needed 608 hold buffers
(517 in release 1.2), and its tree read 20.8 ps of skew (13.5 ps in release 1.2).

Item 2 moved each gate that landed more than 5 ps late one buffer nearer the
root (720cafd). The register files then arrived 4.7 to 13.1 ps early, and
the routed slice's skew at SS read 26.6 ps against the 25 ps bound. Its
earliest pins were the register files' ``rclk`` at 211.5 ps against a mean
of 222.9 ps, and its latest the ``u_alloc.p5_page1`` registers at 238.2 ps.

Item 3 resized each gate as well, among ICGx1 and ICGx2 (c9e602c), and the
script then took its committed form (1aad2b0). ``flow/macro_gates.tcl``
tries every gate on its leaf at its own size and six ICG sizes, and one
level up as well when it lands more than 5 ps late, and keeps the place and
size nearest the registers' mean at SS. In item 3 the register files lay
within -5.4 and +4.9 ps of the mean, and the routed slice read 23.8 ps of
skew at SS and 17.4 ps at FF. The page SRAM gates stayed on their leaves at
-2.3 to -5.5 ps. The routed top, however, needed 2,384 hold buffers, more
than this release allows (2,361, half of release 1.1's) and more than
release 1.2's 2,037. Its cell-causes report put 2,012 of them on the class
"slice output into the spine" (991 in top-route-4). With the slice's
registers spread over 20.8 ps by its tree, the slice's fast view gave
``hw_addr``, ``hw_be`` and ``hw_data`` a clock-to-output up to 24 to 32 ps
shorter than release 1.2's, by bus (mean -2.8 ps on ``hw_data``, -6.5 ps on
``hw_addr``), and the top's tree clocked the slice pins 225 ps ahead of its
registers' mean at SS, against 213 ps in release 1.2. Both move the slice
outputs earlier against the spine's registers.

The fix asks the slice's tree builder for less skew than the slice may have
(item 4, 9870ce8). ``clock_tree_skew`` in ``flow/slice/settings.tcl`` is
15 ps, and ``clock_max_skew`` stays 25 ps for the checks. The tree came out
at 4.6 ps, the gates stayed on their leaves within -1.0 and +1.7 ps, and
the top needed 884 hold buffers. The top's tree read 12.3 ps of skew in
item 3, and a second trial that asked for 12 ps in place of 18 built the
same tree and was stopped.

2. Before and after
===================

The figures of each item are given below beside release 1.2's (setup at SS,
hold at FF, ps). A dash marks a figure that was not read for that item.
Items 1 to 3 asked the slice's tree builder for 25 ps and item 4 for 15 ps.
The top's tree builder was asked for 18 ps throughout.

=======================================  ===========  ===========  ===========  ===========  ===========
Figure                                   Release 1.2  1: gates on  2: one       3: leaf or   4: slice
                                                      leaves       level up     up, sized    tree 15 ps
=======================================  ===========  ===========  ===========  ===========  ===========
Register files from the mean, SS, tree   ungated      +12 to +18   -13.1 to     -5.4 to      -1.0 to
                                                                   -4.7         +4.9         +1.7
Slice tree skew at the tree step         13.5         20.8         --           --           4.6
Slice hold buffers at the tree step      517          608          --           --           524
Routed slice skew, SS / FF               20.3 / 19.1  --           26.6 / --    23.8 / 17.4  12.9 / 13.9
Page SRAM gates from the mean, SS, tree  ungated      --           --           -5.5 to      -2.7 to
                                                                                -2.3         +4.4
Slice clock pins from the top's mean,    -213         --           --           -225         -218.1 to
SS, tree                                                                                     -211.5
Top hold buffers                         2,037        --           --           2,384        884
Of them, slice output into the spine     991          --           --           2,012        --
Top setup, routed                        +4.2         --           --           +24.7        +5.2
Top setup after the ECO                  +10.7        --           --           --           +20.7
Top hold, routed                         +10.1        --           --           +10.1        +10.1
Top hold after the ECO                   +10.1        --           --           --           +10.2
Routed cells, top / slice                38,787 /     --           --           --           37,406 /
                                         27,610                                              27,910
=======================================  ===========  ===========  ===========  ===========  ===========

Release 1.2's figures come from top-route-4 and release-1.2 and from the
logs of the release-1.2 build. The ECO of item 4 added 15 cells and resized
4, all for its 10 ps setup margin.

3. The build of 9870ce8
=======================

``make`` rebuilt both levels of 9870ce8 from floorplan to the ECO, the GDS
and flat timing, with ``gate-paths-slice`` and ``gate-paths-top``, in 18 min
9 s. It took the synthesized netlists of the RTL, which has not changed
since 2dec4ee. Its figures are item 4's. The enable setup at SS and the macro
hold at FF read by ``flow/gate_paths.tcl`` are given below in ps, least to
most over the gates, on the placement estimate of each database. The clocks
are ideal on the placed database and propagated on the tree's. The report
reads the tree database after the tree step's repairs, so its clock offsets
differ from the tree step's own lines below by up to 2.8 ps.

=====  ======  =====  =============  =============  ===========  ==========
Level  Stage   Gates  Enable setup,  Enable setup,  Macro hold,  Clock from
                      ``func``       ``shift``      both modes   mean, SS
=====  ======  =====  =============  =============  ===========  ==========
Slice  placed  12     +289.1 to      +9,289.1 to    +19.9 to     n/a
                      +495.8         +9,495.8       +45.9
Slice  tree    12     +180.7 to      +9,180.7 to    +18.4 to     -0.4 to
                      +424.4         +9,424.4       +34.3        +3.9
Top    placed  4      +211.3 to      +9,211.3 to    +27.2 to     n/a
                      +288.5         +9,288.5       +51.9
Top    tree    4      +134.7 to      +9,134.7 to    +4.2 to      -2.5 to
                      +199.7         +9,199.6       +40.1        +4.6
=====  ======  =====  =============  =============  ===========  ==========

Every enable meets setup by at least 134.7 ps, and the hold at every
register file's pins keeps at least 18.4 ps. Shift mode reads the same hold
as the functional mode at every gate. The one end under the 10 ps hold
margin is ``u_page1`` on the top's tree database, at +4.2 ps. The top's tree
step repairs setup only, and its hold is repaired to the margin from global
routes on (top-route-4). The routed top reads +10.12 ps of hold at FF over
every end and the ECO'd top +10.22 ps (route and ECO logs), so that end is
met after routing. Its pins were not read one by one on the routed database.
The lines of the tree database's logs are::

    func  u_record0.u_macro/rclk  enable setup slow  +180.7 ps, macro hold fast   +28.5 ps, clock   +1.4 /   +1.1 ps from the registers' mean (slow / fast)
    func  u_state1.u_macro/rclk   enable setup slow  +424.4 ps, macro hold fast   +18.4 ps, clock   -0.4 /   -3.6 ps from the registers' mean (slow / fast)
    shift u_state1.u_macro/rclk   enable setup slow +9424.4 ps, macro hold fast   +18.4 ps, clock   -0.4 /   -3.6 ps from the registers' mean (slow / fast)
    func  u_page_table.u_page1.u_macro/clk  enable setup slow  +175.0 ps, macro hold fast    +4.2 ps, clock   +1.0 /   -0.5 ps from the registers' mean (slow / fast)
    func  u_page_table.u_page2.u_macro/clk  enable setup slow  +134.7 ps, macro hold fast   +18.8 ps, clock   +4.6 /   +3.0 ps from the registers' mean (slow / fast)

The tree steps of both levels placed every gate on its leaf. The slice's
``cts.log`` read::

    [INFO CTS-0901]  Latency 235.2 - 239.9 ps, skew 4.6 ps, largest slew at a register 38.3 ps, wire 18080 um
    macro gate u_record0.u_read_gate.u_icg        +0.8 ps ->   +0.8 ps from the registers' mean (slow), on its leaf, ICGx1_ASAP7_75t_R
    macro gate u_record0.u_write_gate.u_icg       +1.1 ps ->   +1.1 ps from the registers' mean (slow), on its leaf, ICGx1_ASAP7_75t_R
    macro gate u_record1.u_read_gate.u_icg        +2.5 ps ->   +0.4 ps from the registers' mean (slow), on its leaf, ICGx2_ASAP7_75t_L
    macro gate u_record1.u_write_gate.u_icg       +1.3 ps ->   +1.3 ps from the registers' mean (slow), on its leaf, ICGx2_ASAP7_75t_L
    macro gate u_record2.u_read_gate.u_icg        +0.4 ps ->   +0.4 ps from the registers' mean (slow), on its leaf, ICGx1_ASAP7_75t_L
    macro gate u_record2.u_write_gate.u_icg       +0.5 ps ->   +0.5 ps from the registers' mean (slow), on its leaf, ICGx1_ASAP7_75t_L
    macro gate u_record3.u_read_gate.u_icg        +1.0 ps ->   +1.0 ps from the registers' mean (slow), on its leaf, ICGx1_ASAP7_75t_R
    macro gate u_record3.u_write_gate.u_icg       +1.7 ps ->   +1.7 ps from the registers' mean (slow), on its leaf, ICGx1_ASAP7_75t_R
    macro gate u_state0.u_read_gate.u_icg         -0.3 ps ->   -0.3 ps from the registers' mean (slow), on its leaf, ICGx1_ASAP7_75t_L
    macro gate u_state0.u_write_gate.u_icg        +0.0 ps ->   +0.0 ps from the registers' mean (slow), on its leaf, ICGx1_ASAP7_75t_L
    macro gate u_state1.u_read_gate.u_icg         -1.0 ps ->   -1.0 ps from the registers' mean (slow), on its leaf, ICGx1_ASAP7_75t_L
    macro gate u_state1.u_write_gate.u_icg        -0.4 ps ->   -0.4 ps from the registers' mean (slow), on its leaf, ICGx1_ASAP7_75t_L
    [INFO RSZ-0032] Inserted 524 hold buffers.

The top's read::

    [WARNING CTS-0912] The tree of clk has a skew of 16.7 ps, and routing may add 26.5 ps. That passes -max_skew.
    macro gate u_page_table.u_page0.u_gate.u_icg   -2.2 ps ->   -2.2 ps from the registers' mean (slow), on its leaf, ICGx8DC_ASAP7_75t_L
    macro gate u_page_table.u_page1.u_gate.u_icg   +0.8 ps ->   +0.8 ps from the registers' mean (slow), on its leaf, ICGx8DC_ASAP7_75t_L
    macro gate u_page_table.u_page2.u_gate.u_icg   +4.4 ps ->   +4.4 ps from the registers' mean (slow), on its leaf, ICGx8DC_ASAP7_75t_L
    macro gate u_page_table.u_page3.u_gate.u_icg   -2.7 ps ->   -2.7 ps from the registers' mean (slow), on its leaf, ICGx8DC_ASAP7_75t_L
    mean register arrival slow 411.6 ps
    clock pin u_slice0/clk   slow  193.6 ps, -218.1 ps from the registers' mean
    clock pin u_slice1/clk   slow  200.1 ps, -211.5 ps from the registers' mean

Only one slice gate was resized, and no page SRAM gate. During the slice
tree step's setup repair, which times ``scan_en`` at 1 GHz, the test enable
of one gate was among the last two failing ends
(``u_record3.u_read_gate.u_icg/SE``, -10.9 ps of total negative slack) until
the repair met every end.

4. Skew of the routed trees
===========================

The skew of each routed level was read by ``check-clock``, the slice on the
flow's extraction and the top on the sign-off parasitics of the ECO'd top's
record run of this build (``make check-clock-top`` with ``SIGNOFF_TOP`` set
to that run's folder). The slice passes with room. The top fails: its
own registers and page SRAM clock pins spread over 35.9 ps at SS and 30.5
ps at FF, against the 25 ps bound that release 1.2 met at 24.5 and 18.4 ps::

    rqp_slice slow       8524      239.9      245.8      252.8       12.9     25.0
    rqp_slice fast       8524      134.3      140.6      148.1       13.9     25.0
    rqp_top   slow      10161      405.3      421.0      441.3       35.9     25.0
    FAIL rqp_top skew 35.9 ps over 25.0 ps at slow
    u_slice0  slow   slice registers at 435.0 ps, +14.0 ps from the top's mean
    u_slice1  slow   slice registers at 445.0 ps, +24.0 ps from the top's mean
    u_slice2  slow   slice registers at 434.9 ps, +13.9 ps from the top's mean
    u_slice3  slow   slice registers at 444.5 ps, +23.5 ps from the top's mean
    rqp_top   fast      10161      235.8      251.2      266.2       30.5     25.0
    FAIL rqp_top skew 30.5 ps over 25.0 ps at fast

The sign-off command's clock check on the same ECO'd top passes, since it
bounds only the port registers (13.4 ps from their mean at most, against
50 ps), and its figure ``clock_skew_ns`` reads 33.4 ps.

The gated branches are not the cause. A timing session on the same layout
and parasitics placed the page SRAM clock pins at -6.6 to +9.7 ps from the
top's mean at SS and -7.9 to +6.1 ps at FF. The earliest pins are
``u_dispatch.spine_data`` and ``u_ingress.head_data`` registers (-15.7 ps
at SS), and the latest are ``u_merge`` lane heads, ``u_reset`` and
``u_page_table`` registers (up to +20.3 ps). The top's tree read 6.8 ps at
its tree step in release 1.2, 12.3 ps in item 3 and 16.7 ps now, and its
root stands 30.6 um west of the die centre, where release 1.2's stood 3.8
um west (``clock root`` line of the tree step).

The slices' registers also lie 13.9 to 24.0 ps after the top's at SS, where
release 1.2 read +0.6 to +2.8 ps. The slice's tree is longer with the
tighter bound (latency 235.2 to 239.9 ps at its tree step, 213.2 to 226.7
ps in release 1.2), its mean arrival by ``check-clock`` rose from 230.2 to
245.8 ps at SS, and the slice reference that the budget models carry rose
from 191.00 to 205.78 ps. The routed top clocks the west slices' pins only
2 to 4 ps further ahead of its mean than release 1.2 did, and the east
slices' pins 6 ps less far ahead, so the increase reaches the slices'
registers. Read at 20 ps of clock slew and the least load, the slice's fast
view of this build gives ``hw_data``, ``hw_addr`` and ``hw_be`` a
clock-to-output 6.0 to 9.0 ps longer than release 1.2's on average by bus.
The later slice clock delays the slice outputs that the spine sees, which
helps its hold, so part of the drop to 884 hold buffers may come from it and
not from the slice's tighter spread. The cause of the top's wider spread was
not found, and this build does not meet the bound of ``check-clock-top``.

5. Power
========

The sign-off runs of this build read the power below at TT on the
workload's activity (``power_mw``, est.), beside release 1.2's and the
estimate that power-1 made for the gates. The top's record runs left out the
check of the levels, so their own figure counts the slices at nothing and is
the spine's. A later run of the power and levels checks alone, after the
slice's whole sign-off run had passed, counted each slice at its own 22.90 mW
and gave the top below at both tops. The busy window is the slice's
variant run over full-rate traffic (``signoff/rqp_slice_busy.toml``).

=========================  ===========  =================  ============
Level                      Release 1.2  power-1 estimate   This build
=========================  ===========  =================  ============
Slice, whole workload      54.29 mW     23.01 mW           22.90 mW
Slice, busy window         68.67 mW     52.53 mW           52.92 mW
Spine (ECO'd top alone)    52.83 mW     42.95 mW           43.25 mW
Top with four slices       270.00 mW    135.00 mW          134.85 mW
=========================  ===========  =================  ============

The register files' clock pins fell from 32.28 to 1.00 mW in each slice and
the page SRAMs' from 10.76 to 0.88 mW. The 12 gates of a slice draw 5 uW
and the 4 of the top 9 uW. The full sign-off run of this build's slice gave
SIGNOFF PASS, with 0.23% of static drop against its 0.5%.

6. Not checked
==============

* Items 1 to 3 and the second trial are the flow's own figures from logs
  that are no longer kept. Only item 4 was rebuilt and read for this record.
* The hold at the page SRAM pins of the routed top was not read pin by pin.
  The routed and ECO'd tops' worst hold over every end stands for it.
* The cell causes of the 884 hold buffers were not run on this build, so
  the share due to the slices' later clock was not separated from that of
  their shorter spread.
* The slice's fast view was compared with release 1.2's at one slew and
  load only, not by the method of item 3.
* The slice's full sign-off run of this build passed its gate-level
  simulation with the gated clocks. No gate-level simulation of the top was
  read. No bench case holds the gates' test enable: the same run's mutant
  check passed with one survivor, ``u_cpl.g_entry[0].u_entry_gate.test_enable
  stuck at 1 at pin SE of u_record3.u_read_gate.u_icg``, which only keeps a
  macro clock open.
* The static drop of this build's top was not read, since no sign-off run
  of it has run the IR check.
