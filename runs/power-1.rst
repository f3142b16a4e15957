.. -----------------------------------------------------------------------------
.. power-1.rst : power of release 1.2 by group, and its causes
.. -----------------------------------------------------------------------------

=====================================================
power-1: where the power of release 1.2 goes, and why
=====================================================

Release 1.2 gives 270.0 mW at the top and 54.29 mW for each slice, at TT on
the activity of the bench's ``workload`` run. This record splits those
figures by group, reads how often each macro port and each register does
useful work, and measures the slice while it takes full-rate traffic. It was
made on the main build's sign-off runs of release 1.2's design
(``build/signoff/rqp_slice``, ``rqp_top`` and ``rqp_top_eco``). Their
``report.json``, power folder, activity, run log and netlist were copied
before any later rebuild, and every figure below was read from those copies.

The script ``flow/power_groups.py``, committed beside this record, reads a
run's report, ``power/instances.tsv``, ``power/clocks.log``,
``activity/activity.tcl``, ``layout/final.v`` and the TT Liberty files that
the power run read. Its outputs are kept in ``runs/power-1/``:

* ``slice.txt``: the slice's run, ``u_slice0`` in the top's workload (PASS).
* ``top.txt``: the ECO'd top's run, with each slice at its own run's figure.
* ``slice_busy.txt``: the slice in a window of full-rate traffic (section 4).

Every figure rests on the typical-only Liberty of the register files and
page SRAMs and on the sign-off's fixed allowance per macro, so all of them
are estimates.

The ECO'd top's sign-off run in this build failed its levels check (``fail
rqp_slice: no run of its own has judged this GDS``), so its ``power_mw`` of
52.83 mW counts the slices at nothing. A run of the power and levels checks
alone on the same configuration (``build/signoff/rec_eco_power``), whose
``instances.tsv``, activity and netlist are the same files byte for byte,
counted each slice at 54.29 mW and gave 270.00 mW, the figure of the release
record::

    PASS  power        4 of 4 items passed, 524 s
            note: each rqp_slice counts with the 54.29 mW of its own run
    figures: power_mw=270

1. Power by group
=================

The groups are taken as follows. A macro's clock pins are their toggles
times the Liberty energy per toggle (1.345 pJ on ``rclk``, ``wclk`` and
``clk``), and its data pins are the rest of its internal and switching power.
The clock tree is every cell with a clock on an output in the timer's clock
network (``power/clocks.log``), which is what ``clock_power_mw`` counts, so
the load of the registers' clock pins is in its switching power. The
registers' clock pins are estimated from each cell's CLK internal energy at
30 ps, with scan off and D equal to Q, which is 0.604 fJ a toggle for
``SDFHx1`` and moves under 2% between 10 and 80 ps. On the slice's ungated
``reset_n`` register it gives 1.208 uW against the run's 1.209 uW of internal
power. The spine is the
ECO'd top's own cells and page SRAMs, and the top is the spine with four
slices at the slice's figure (mW).

=================================  ======  ======  =======  =========
Group                              Slice   Spine   Top      Top share
=================================  ======  ======  =======  =========
Macro clock pins                   32.280  10.760  139.880  51.8%
Macro data pins                     0.003   0.034    0.047   0.0%
Macro leakage                       0.773   0.516    3.609   1.3%
Sign-off allowance per macro       18.000  20.000   92.000  34.1%
Register clock pins (estimate)      1.331   9.615   14.941   5.5%
Registers, rest                     0.369   1.449    2.927   1.1%
Clock tree (buffers and gates)      0.978   5.306    9.217   3.4%
Other logic                         0.548   5.136    7.328   2.7%
Leakage of all but macros           0.008   0.016    0.047   0.0%
Total                              54.291  52.831  269.996  100%
``power_mw`` of the run            54.291  52.831  269.996
=================================  ======  ======  =======  =========

The groups add up to each run's ``power_mw`` within 0.001 mW. The slice's
macros are six ``fakeregfile_128x64`` and the spine's four
``fakeram_256x128``. The routed top's run gives the same spine within 0.001
mW (52.832 mW).

2. Macro port enables
=====================

Every macro clock pin toggles on every edge of ``clk`` in both runs, while
its port reads or writes in few cycles. The table gives the share of the
run's time in which each port's enable is high, which for these registered
enables is the share of cycles.

================  ===============  ================
Macro (slice)     Read ``ren_in``  Write ``wen_in``
================  ===============  ================
``u_state0``      2.41%            4.32%
``u_state1``      1.90%            3.82%
``u_record0``     2.40%            4.32%
``u_record1``     2.40%            4.32%
``u_record2``     1.88%            3.79%
``u_record3``     1.88%            3.79%
================  ===============  ================

The spine's page SRAMs are single port, so ``ce_in`` enables the port and
``we_in`` only marks a write within it.

================  ================  ===============
Macro (spine)     Access ``ce_in``  ``we_in`` high
================  ================  ===============
``u_page0``       8.43%             3.19%
``u_page1``       8.15%             3.13%
``u_page2``       8.10%             3.19%
``u_page3``       8.14%             3.12%
================  ================  ===============

3. Registers by unit
====================

The registers were traced in the netlist from each clock pin through the tree
to a clock gate's output or the root. The new-value share is the Q or QN
toggles over the rising clock edges of the registers whose clock pin runs at
the full rate of ``clk`` over the run. The slice's registers are almost all
behind gates that open with the traffic (``slice.txt``).

==============  =========  =============  =========  ===========  ==================
Unit (slice)    Registers  Behind a gate  Full rate  New value    Full-rate clock
                                                                  pins (estimate)
==============  =========  =============  =========  ===========  ==================
``u_skid``      3,179      3,170          9          3.35%        0.011 mW
``u_realign``   1,794      1,794          0          n/a          0
``u_in``        1,477      1,477          0          n/a          0
``u_cpl``       1,246      1,221          25         0.64%        0.030 mW
``u_alloc``     480        480            0          n/a          0
``u_cfg``       244        160            84         0.03%        0.101 mW
``u_addr``      93         93             0          n/a          0
``u_ctrl``      4          0              4          1.09%        0.005 mW
own level       1          0              1          0.01%        0.001 mW
==============  =========  =============  =========  ===========  ==================

The spine's registers run at the full rate far more often (``top.txt``). In
``u_merge``, 6,976 of 7,158 registers are behind a gate, yet 3,634 of them
run at the full rate, because seven of its gates held their enable high for
the whole run. Their enables are ``merge_ready``, ``out_free``,
``!out_skid_valid``, ``west_skid_load``, ``east_skid_load``, ``cpl_free`` and
``!cpl_skid_valid``, which open whenever the stage is empty or can hand
on, and not only when data moves into it. The workload never stalls the host
port, so they never close. The activity reads::

    u_merge.u_merge_gate.u_icg.ENA       {0 1}
    u_merge.u_out_gate.u_icg.ENA         {0 1}
    u_merge.u_out_skid_gate.u_icg.ENA    {0 1}
    u_merge.u_west_skid_gate.u_icg.ENA   {0 1}

==================  =========  =============  ============  =========  ===========  ===============
Unit (spine)        Registers  Behind a gate  On ``pclk``   Full rate  New value    Full-rate clock
                                                                                    pins (estimate)
==================  =========  =============  ============  =========  ===========  ===============
``u_merge``         7,158      6,976          0             3,634      12.12%       4.395 mW
``u_ingress``       1,155      1,092          0             63         1.83%        0.076 mW
``u_page_table``    770        0              0             770        0.83%        0.936 mW
``u_dispatch``      598        547            0             51         0.40%        0.062 mW
``u_desc``          284        0              0             284        0.19%        0.343 mW
``u_bridge``        90         0              5             85         0.11%        0.103 mW
``u_sequencer``     85         0              0             85         0.11%        0.103 mW
``u_apb``           81         0              81            0          n/a          0
``u_reset``         26         0              4             22         0.01%        0.027 mW
==================  =========  =============  ============  =========  ===========  ===============

4. The busy slice
=================

The workload's first phase sends 384 packets of 64 bytes at headroom 0 to
queue 70. Its slice is queue[9:8] = 0, so ``u_slice0``, the instance whose
activity gives the slice's power. The top accepts one packet a cycle without
a gap, as the run prints::

    NOTE  [workload] cycle 1579: ingress_permille: 384 beats from cycle 1116 to 1499, 0 cycles with a packet held back by the bench, 0 refused by in_ready
    FIGURE ingress_permille 1000

The bench counts cycle N at the rising edge of ``clk`` at N - 0.5 ns (the
clock starts low and has a 1 ns period), and a slice works on a beat from
cycle N + 2 to N + 7. The window from 1,130 to 1,490 ns therefore holds 360
whole cycles in which every slice stage carries that phase, with several
cycles to spare at each end. ``signoff/rqp_slice_busy.toml`` includes the
slice's configuration and adds only its name and ``[power]`` ``from_ns`` and
``to_ns``. ``signoff validate`` accepted it, and ``signoff run
signoff/rqp_slice_busy.toml --only power -j 4 --out build/signoff_busy12``
ran on this build. Power is one check, so ``--only power`` is the smallest
set that gives ``power_mw``, and the run made its own activity, netlist and
parasitics. Its netlist is the slice run's, byte for byte. It read::

    PASS  power        3 of 3 items passed, 363 s
            note: activity is counted from 1130 to 1490 ns of the run's 15989.5
    figures: power_mw=68.668

The busy slice takes 68.67 mW, with ``macro_power_mw`` at 51.05 mW. The
groups compare with the slice's sign-off figure as follows (mW).

=================================  ==============  ===========
Group                              Whole workload  Busy window
=================================  ==============  ===========
Macro clock pins                   32.280          32.280
Macro data pins and leakage        0.777           0.773
Sign-off allowance per macro       18.000          18.000
Register clock pins (estimate)     1.331           6.472
Registers, rest                    0.369           3.845
Clock tree (buffers and gates)     0.978           3.256
Other logic and leakage            0.556           4.041
Total                              54.291          68.668
=================================  ==============  ===========

In the window the ports of ``u_state0``, ``u_record0`` and ``u_record1`` are
enabled in every cycle and those of the other three macros in none. The
stage gates stay open, so 5,285 registers run at the full rate and load a new
value on 43% (``u_realign``), 40% (``u_skid``) and 35% (``u_in``) of their
edges. The macros cost the same as over the whole workload, because their
clock pins toggle in every cycle either way.

5. Causes
=========

The causes are listed below, largest first, with their figure at the top.

1. Macro clocks that run in every cycle, 139.88 mW (51.8%), of which 32.28
   mW are in each slice and 10.76 mW in the spine. Each of the 28 macros has its clock pins
   on ``clk`` directly, and the Liberty charges 1.345 pJ on every edge,
   enabled or not, while the ports work in 1.9% to 8.4% of the cycles.
2. The sign-off allowance, 92.00 mW (34.1%), which is 3 mW for each of 24
   register files and 5 mW for each of 4 page SRAMs. It is the specification's fixed
   figure for each macro and does not move with the design.
3. Register clock pins in the spine, 9.62 mW (estimate), and the tree that
   drives them, 5.31 mW. ``u_merge`` has 3,634 registers at the full rate that
   load a new value on 12% of their edges (4.40 mW of clock pins), because
   its gates open whenever a stage is empty or can hand on, and not only
   when data moves into it.
   ``u_page_table`` (770 registers, 0.83%) and ``u_desc`` (284, 0.19%) have
   no gate at all.
4. Register clock pins and the clock tree in the slices, 4 x 2.31 mW = 9.24
   mW. The slice's gates already close with the traffic, and the busy window
   shows what the stages take at full rate.

The fix for the largest cause is a clock gate on each macro clock pin,
behind the ``rqp_ram_1r1w`` and ``rqp_ram_sp`` wrappers, that opens only in a
cycle that reads or writes that port (``ren_in``, ``wen_in``, or ``ce_in``
for a page SRAM). Estimated from the enable shares of section 2, the clock
pins would then take the share of their power in which the enable is high.
The gates' own power, a few microwatts each as the existing gates show, is
left out.

=========================  ==========  ==============  ================
Level                      Now         Macro clocks    After the gates
                                       after gating    (estimate)
=========================  ==========  ==============  ================
Slice, whole workload      54.29 mW    1.00 mW         23.01 mW
Slice, busy window         68.67 mW    16.14 mW        52.53 mW
Spine                      52.83 mW    0.88 mW         42.95 mW
Top                        270.00 mW   4.89 mW         135.00 mW
=========================  ==========  ==============  ================

6. Not checked
==============

* The estimate after the gates was not simulated or built. It takes the
  Liberty's flat energy per edge and the enable shares of this workload.
* The register clock-pin figures are estimates from the Liberty at one slew,
  not the power run's own split of each register's power.
* The top counts every slice at ``u_slice0``'s figure, as sign-off does, and
  the other three instances' own activity was not read.
* The activity comes from a run without cell delays, so glitch power is left
  out, as the sign-off notes say.
* The busy window ran the power check alone; no other check was run on it.
