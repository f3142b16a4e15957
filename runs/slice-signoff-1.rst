.. -----------------------------------------------------------------------------
.. slice-signoff-1.rst : slice sign-off by group, port buffers and grid
.. -----------------------------------------------------------------------------

=========================================
Slice run 2: sign-off of the routed slice
=========================================

The slice was rebuilt with ``make views-slice picture final`` and judged by
sign-off one group at a time: timing, layout, decks and logic, each with an
output folder of its own. The RTL changed during the run (slice command
answers are now held behind earlier completions), so the final layout is of
the new netlist, with 22,314 cells and 8,518 registers after synthesis
against 22,244 and 8,514 in run 1. Three faults of the slice's own scripts
were mended on the way: ports without buffers, a functional mode that timed
``scan_en`` at speed, and a power grid that missed the slice's share of the
IR-drop limit.

Every group passes on the final layout, and the pending list is empty. The
gate-level runs of the bench (``gatesim``) were not run.

1. Port buffers
===============

Run 1 failed ``electrical:port_buffers`` on 20 input ports that met logic
directly (``cfg_queue[0]`` to ``cfg_queue[4]`` among them), since the
placement script buffered no port. It now runs ``buffer_ports -inputs
-outputs`` after the chains are stitched::

    [INFO RSZ-0027] Inserted 720 BUFx3_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 814 BUFx3_ASAP7_75t_L output buffers.

The inputs left bare are the clock and the 35 sideband and page-row bits that
the slice never reads, and the outputs left bare are the six tied bits of
``hw_addr``. The clock tree script stitches the chains again, leaf by leaf,
and used to join the first flop to the ``scan_in`` port and the last to the
``scan_out`` port. That bypassed the four scan port buffers and left them
driving nothing, so the chains now start behind the input's buffer and end at
the output's. The same pass removes any repair buffer that served a scan
input of the first chains and drives nothing after them (one in the first
build).

With the old netlist the buffers raised hold after placement from -6.7 ps to
+20.4 ps, and the tree needed 1,514 hold buffers instead of 2,152.

2. Scan enable in the functional mode
=====================================

The worst placed paths of run 1 ran from ``scan_en`` into the scan enables
of the 512-bit stages at 1 GHz. Outside test the chip holds ``scan_en`` low,
so the functional constraints now set it to 0 by case analysis when sign-off
reads them. Sign-off's functional mode sets the Tcl variable ``scan_enable``
for this. The flow does not set it, so it still leaves ``scan_en`` free and
repairs the shift paths through the scan multiplexers. The shift mode keeps
``scan_en`` at 1. The ``sdc``, ``constrained`` and ``exceptions`` checks
accept the pair, the exceptions check now counts two case analyses, and the
functional mode times about 36,600 ends instead of 45,154.

Note that ``scan_en`` then changes value in no mode that sign-off times. Only
the flow times its edges, at 1 GHz, which is far tighter than the 10 ns shift
clock needs.

3. Power grid and IR drop
=========================

The layout group now feeds the static drop where the top's M8 straps cross
the slice's M7 supply pins, one point a crossing in the frame of the north
instances, rather than along the whole of each pin. With the grid of run 1
both rails failed the slice's 0.5% share::

    FAIL  ir           0 of 2 items passed, 588 s
            fail drop/VDD: 1.2163 % (at most 0.5), 8.51 mV at u_record3.u_macro (127.956, 60.288)
            fail drop/VSS: 1.2651 % (at most 0.5), 8.86 mV at u_state1.u_macro (91.236, 59.904)

Sign-off takes 54.6 mW for the slice, 51.1 mW of it in the six register
files: each one's Liberty power at the workload (5.4 mW) with the 3 mW of the
locked limits added. The largest currents ran through the two-cut vias from
the register files' M5 straps to M6 (1.2 mA in one via) and along the M7
straps between the M8 crossings (3.2 mA). The register files' straps are now
0.216 um wide at a 0.9 um pitch (were 0.120 at 2.7), and the M7 straps stand
every 2.7 um (were 10.8), so each rail has 57 straps and 399 feed points.
M7 straps of 1.088 um at 5.4 um also passed the drop (0.35% and 0.48%), but
broke the deck's rule for M7 width::

    FAIL  drc          3 of 4 items passed, 397 s
            fail rule/M7.W.2: 58 of 'Max. horizontal width of M7 : 640nm' at (77.68, 39.02) ...

Both rails then pass on the final layout, VSS with 0.09% to spare::

    PASS  ir           2 of 2 items passed, 604 s
    Worstcase IR drop: 2.49e-03 V   Percentage drop  : 0.36 %   (VDD)
    Worstcase IR drop: 2.85e-03 V   Percentage drop  : 0.41 %   (VSS)

The feed points are those of the north instances. In the mirrored south
instances the VSS crossings fall within 0.05 um of the same places, and the
VDD crossings 4.45 um higher, nearer the register files.

4. Figures
==========

The figures of run 1 and of this run are compared below. The flow's figures
are setup at SS and hold at FF on extracted wires, and the sign-off figures
are those of the functional mode. Run 2 is of the new netlist, and its
timing is tighter on the ``hw_ready`` paths into the skid.

===================================  ==================  ==================
Figure                               Run 1               Run 2
===================================  ==================  ==================
Cells after synthesis                22,244              22,314
Port buffers                         0                   1,534
Ports meeting logic directly         20                  0
Setup after placement                +55.9 ps            +57.2 ps
Hold after placement                 -6.7 ps             +20.4 ps
Hold buffers after the tree          2,152               1,705
Hold buffers on the global route     354                 474
Setup, routed, flow                  +24.6 ps            +15.4 ps
Hold, routed, flow                   +11.8 ps            +13.2 ps
Cell area, routed                    6,703 um2 (57%)     6,732 um2 (58%)
Detailed wire length                 247,322 um          251,848 um
Router markers                       0                   0
Setup, sign-off                      +26.9 ps            +16.0 ps
Hold, sign-off                       +11.2 ps            +12.9 ps
Static drop VDD, VSS                 not run             0.36%, 0.41%
Power, sign-off workload             not run             54.5 mW
===================================  ==================  ==================

5. Sign-off by group
====================

Each group ran alone on the final layout. The verdicts are given below.

=======  ======================================  =======  ==================================
Group    Checks                                  Verdict  Figures
=======  ======================================  =======  ==================================
timing   parasitics, corners, slack, clocks,     PASS     setup +16.0 ps, hold +12.9 ps,
         electrical, sdc, constrained,                    36,634 timed ends, 2 exceptions
         exceptions (115 items)
layout   placement, grid, macros, routing,       PASS     57.7% used, 251,848 um of wire,
         power, ir (antenna N/A)                          54.5 mW, drop 0.36% and 0.41%
decks    drc, lvs                                PASS     36 of 128 windows, 32,040 markers
                                                          in rules that stock blocks break
logic    size, structure, equiv, rtl,            PASS     22,298 of 52,000 cells
         crossings (frozen N/A)
=======  ======================================  =======  ==================================

The worst setup end at SS runs from ``hw_ready`` into the skid's counter, and
the worst hold end at FF is a register-to-register path in the configuration
unit::

    Startpoint: hw_ready (input port clocked by clk)
    Endpoint: u_skid.count[2]$_DFF_P_
                                            0.0160   slack (MET)
    Startpoint: u_cfg.cfg_rdata[28]$_DFFE_PP_
    Endpoint: u_cfg.cfg_rdata[26]$_DFFE_PP_
                                            0.0129   slack (MET)

The structure check first failed on six constant outputs (``hw_addr[5:0]``)
and 35 unread inputs (``in_side[63:35]``, ``in_page[63:61]`` and
``in_page[127:125]``). Each is so by the interface specification, and the
configuration now lists them with their reasons.

6. Not checked
==============

* The gate-level runs of the bench on the synthesized and final netlists
  (``gatesim``), and the bench, coverage and mutant groups, were not run.
* Sign-off times no edge of ``scan_en``, and no shift simulation has flushed
  the chains since they were stitched again.
* The register files have a typical timing view only, so every path into or
  out of them is an estimate. Their power is Liberty's at the workload plus
  the locked 3 mW, about 8.5 mW each, where the specification takes 3 mW.
* The feed points follow the top's present grid and the north instances.
* The decks checked 36 of the die's 128 windows.
* Flat timing across both levels was not run on these views.
