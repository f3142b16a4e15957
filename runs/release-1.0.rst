.. -----------------------------------------------------------------------------
.. release-1.0.rst : release 1.0, built from a clean clone
.. -----------------------------------------------------------------------------

===================================================
Release 1.0: both levels from a clean clone
===================================================

Release 1.0 is commit 857f47f (tag ``release-1.0``). A fresh clone of that
commit, with no build folder and an empty HOME, ran ``make -j2 signoff``
once, from 2026-12-24 17:03:56 to 18:54:57 UTC (1 h 51 min). That builds
both levels from the RTL to GDS, views and flat timing, runs the sign-off
command on the slice and then on the top, gathers the hand-off set and runs
the own checks. The same build was also judged with ``signoff run
signoff/NAME.toml -j 6 --release`` at both levels, the slice from 17:20:38
to 17:55:22 and the top from 17:33:53 to 18:49:26, beside the runs of make.

Release 1.0 is **not signed off**. The slice gave SIGNOFF PASS in both
runs. The top gave SIGNOFF OPEN in the run of make, and SIGNOFF FAIL under
the release bars, which allow nothing open: its drc fails only on the two
rows that stand in the pending list with a tool reason. The last lines
were::

    SIGNOFF PASS rqp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rqp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
    OPEN  drc          3 of 5 items passed, 4511 s
    SIGNOFF OPEN rqp_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
    FAIL  drc          3 of 5 items passed, 4524 s                                                 (--release)
    SIGNOFF FAIL rqp_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

Both failing rows are those of signoff-3, with the same counts::

    fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm' at (196.44, 30.02) ...
    fail rule/M4.W.3: 2582 of 'M4 vertical width may not be an even integer multiple ...' at (194.72, 31.95) ...

The slice took 28 minutes in the run of make and the top 75, almost all of
it in the top's drc, with the release runs sharing the machine.

.. image:: release-1.0.png
   :width: 800

The routed top of this build is shown above.

1. Against the sign-off of record
=================================

Every input that the sign-off command lists in its report (RTL, netlists,
constraints, DEF, GDS and views) has the same SHA-256 sum as in signoff-3,
and every figure of both reports equals that of signoff-3, except the
simulator's run time. Between 04d5ab8, the build of signoff-3, and 857f47f
the flow changed only in the flat timers' naming of the port reference, the
hand-off rules and the pending list's reasons, and the flat runs gave the
same figures. The build of the sign-off of record is therefore reproduced
exactly from a clean clone. The main figures are given below.

=========================  ==============  ==============
Figure                     Slice           Top
=========================  ==============  ==============
Verdict                    PASS            OPEN (drc)
Verdict, ``--release``     PASS            FAIL (drc)
Setup slack, SS            +24.8 ps        +58.4 ps
Hold slack, FF             +13.7 ps        +8.3 ps
Clock latency, SS          210 ps          388 ps
Power at the workload      54.3 mW         270.5 mW
Static drop (worst rail)   0.46%           2.22%
Synthesized cells          22,404          27,470
Die area goal              12,177 um2      85,854 um2
=========================  ==============  ==============

2. Own checks
=============

Every own check passed, and each bad input failed as it must. The figures
are given below.

==========================  ==============================================================
Check                       Result
==========================  ==============================================================
``check-xprop``             ready 259.5 ns after the release, 1,481 samples, none unknown
``check-cells``             22,404 and 27,470 synthesized, 27,610 and 43,217 routed
``check-slvt``              0% SLVT at both levels
``check-scan-slice``        2 chains of 4,259 flops, 0 wrong or unknown bits
``check-scan-top``          12 chains, 10,247 flops, 0 wrong or unknown bits
``check-clock``             skew 20.3 / 19.1 ps (slice SS / FF), 21.5 / 19.4 ps (top)
``check-ir-sum``            2.41% on VDD, 2.64% on VSS, against 3%
``check-nested-drc``        42 and 2,582 markers, all within a register file
``check-flat-timing``       inside +24.7 / +13.8 ps, pins >= +108.5 / +31.9 ps, top +58.2 / +7.8 ps
==========================  ==============================================================

3. Hand-off set
===============

``make handoff`` gathered the set below in ``build/handoff``, whose
MANIFEST lists each file's size and SHA-256 sum. Every file but
``port_figures.txt`` equals that of signoff-3, whose header names the
commit it was made at.

::

    file                                                  bytes  sha256
    rqp_slice/constraints/rqp_slice_budget.sdc             2586  2677f0533d543113e1b6e067b2599d36acf66fe333f096d2151c3deb0efc88c8
    rqp_slice/constraints/rqp_slice_budget_first.sdc        663  bf1256e2a4970bd406372fac3e0722fe14897def55c31339419e39b7c07d53a1
    rqp_slice/constraints/rqp_slice_common.sdc             2359  bb8607c24d1206a7981f5513621b07a70d53f1d050d3dcc0eca53f5daf721b21
    rqp_slice/constraints/rqp_slice_func.sdc                964  609ef87c48b4f5a4ab0a1b58f00bbb84e38aa153d7ef6a7e27c0037955db5544
    rqp_slice/constraints/rqp_slice_shift.sdc               804  3786999ef929bb8d97526fc6b40d84c7c25400cc44c003088b42cde9d16eaa72
    rqp_slice/port_figures.txt                            10458  5168e1c86d59f87c00a4852e92a470db2f4b38db4d42682e4e150fa45a9c9bce
    rqp_slice/rqp_slice.gds                            49636832  a5f7a93931cd837fcdcd8d39eb3d572b212f890a619a0a0db3d5130074ec5d59
    rqp_slice/rqp_slice.lef                              240351  c682727e3acaf6d26ff51ee714d0095b2736924b3111f26524562f7ef15f71d8
    rqp_slice/rqp_slice.odb                            90048428  5716e1580028c89a1aaad8e78a19514259d298db375ed199b5b77936cb2176dc
    rqp_slice/rqp_slice.v                               3617893  dfcf697ed949f1b4f3483c3eeff3b7795129c9ac8841d43f07067e4092f94445
    rqp_slice/rqp_slice_fast.lib                        4348693  44a0f40fd0dd10a740fd4bbcc9390a080a3b01a331f9df9d434c2f773b6f4591
    rqp_slice/rqp_slice_fast.spef                      23571756  9268ed904d457d8946a9f1cea20e922c94783bcadbab649aa319e45a41777dab
    rqp_slice/rqp_slice_func.sdc                         661008  3cb197698d1a722cea550b9e14f84b526dbb6966825e5cf2f30b0142e4cfa3ad
    rqp_slice/rqp_slice_pins.txt                          92030  06b6ca04074e21b9b0a5b2bcf566ba1e94c7a24159660868dfd042fd7d89480b
    rqp_slice/rqp_slice_shift.sdc                        661056  af2e3da5bf6e4801fbfbd51d9fa0d26041f090ffdc8ab7427212c1fc07fdae77
    rqp_slice/rqp_slice_slow.lib                        4139209  2eba94f6dd139d0721baac9f271c5210ca6af31a08733f5e5ebf18fb19333ad7
    rqp_slice/rqp_slice_slow.spef                      23571755  c0a428c41e0dd5c80dca460a6d2184102e8977f1f5f7b46208209ee87dd751c5
    rqp_slice/rqp_slice_typical.lib                     4129836  cf1112a50f7e73fefe4c6c91dc60be1781b9312c5031da4c236c4e7a237f580f
    rqp_slice/rqp_slice_typical.spef                   23571756  1af08402f06f56099903b29d911d37567492f256f51925c7a915f250039416bb
    rqp_top/rqp_top.gds                               179969616  bf6686105a433a98b42c9cea5d8bd82f944272f7eacb897ec5c1357ce5112a7c
    rqp_top/rqp_top.lef                                  322729  9a3c3f37d452e7426b2b7ed2a98ce0b40f02d65bab44f8510d0e202f09515a05
    rqp_top/rqp_top.odb                               291934641  126dd51b9e4559cc56ab4c0fc9043aa0fc3ffa3649195e35d5b3632743f44854
    rqp_top/rqp_top.v                                   5656894  35810ff88f0ddc054d17a5777cc82442ec29a21ecb613c9f3e239b67fc8012f5
    rqp_top/rqp_top_fast.lib                            4017737  495e7996808b983f3bb5c8a3b26fc44ab0929cde5dd5ea61e583342a7c8f1a77
    rqp_top/rqp_top_fast.spef                          53774490  3d4dd23e8250a12998c9c7aec73454cfee6299c9e79d84d0edbe813fac0dc146
    rqp_top/rqp_top_func.sdc                             686733  f3afdbf17236c29970981a4c4cef4165a92ee36eddc57be4928c0da5ffda6910
    rqp_top/rqp_top_pins.txt                              98103  5e6e3ecf708a6fb417ff4e9d5a8fda1fafc811873d36673905cda9a83362845d
    rqp_top/rqp_top_shift.sdc                            688292  5ac1cb9c399bcc3f0b61a171370efe8ffb890ce6eb344e7d164f2f4da43b9b75
    rqp_top/rqp_top_slow.lib                            3927550  f97d16532d508028d0dcdde3f3ae7c4a0e53884a4e388e3ce6ea6d6eed355c5c
    rqp_top/rqp_top_slow.spef                          53774492  ebc32874c19fd0719a3f5842c1e5882056cc1ae5aad8cfcee4486b6748d2bc86
    rqp_top/rqp_top_typical.lib                         4033315  78339887abfbeee7ca8eb832c563df108b2b8b5fdeebfbcaf0775e42e0d4905d
    rqp_top/rqp_top_typical.spef                       53774495  42316b9d9df622b28be25febb5830aa95509270da4366a5db03a5b3e704a35e5

4. Not checked
==============

* The decks ran on the same windows as in signoff-3 (36 of the slice's 128
  and 179 of the top's 891). No other draw was made on this build.
* The flat check's parasitics leave 139 drivers of the top and 35 of each
  slice unannotated, as in signoff-3.
* The hand-off rule that removes files of an earlier set (e2c4785) came
  after 857f47f and was not part of this build. Later commits change no
  input of the layout.
