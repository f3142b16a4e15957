.. -----------------------------------------------------------------------------
.. README.rst : run table of both levels
.. -----------------------------------------------------------------------------

============================================================================
Run record
============================================================================

Each run that decided something has a record beside this table, with its
paths, diagnosis, fix and the figures before and after. Slack is at the slow
corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold,
with 5% OCV and the specification's uncertainty. Figures before the clock
tree use ideal clocks. Every figure that rests on the register files' or the
page SRAMs' typical-only timing view is an estimate.

The table below lists the runs in order.

===============  =======================================  ========  ========  ======  ========  =======  =====================================
Run              Stage reached                            WNS (ps)  TNS (ps)  Hold    Overflow  DRC      Area
===============  =======================================  ========  ========  ======  ========  =======  =====================================
synth-1          synthesis of both levels                 est. -5   n/a       n/a     n/a       n/a      slice 21,044 cells, top 27,100 cells
slice-place-1    slice placed (SKID_DEPTH 3)              +14.5     0         -6.7    0         n/a      5,200 um2 synth., 52.8%
slice-route-1    slice routed, GDS and views              +24.6     0         +11.8   0         0        6,703 um2 cells, 57%
top-place-0      top placed on a stand-in slice abstract  +4.4      0         -19.2   0         n/a      6,329 um2 spine cells
top-place-1      top placed, clock tree                   -20.9     -729      +7.1    0         n/a      7,230 um2 spine cells
top-route-1      top stopped in repair on global routes   -173.9    n/a       -134.9  0         n/a      n/a
top-route-2      top routed, GDS, flat timing             +53.8     0         +8.2    0         0        6,879 um2 spine cells
slice-signoff-1  slice routed, sign-off by group          +16.0     0         +12.9   0         0        6,732 um2 cells, 58%
signoff-1        whole sign-off, both levels              +49.7     0         +6.3    0         2 rules  slice PASS, top FAIL (structure, drc)
top-route-3      top rebuilt, tree at 18 ps, hold 15 ps   +64.7     0         +15.1   0         0        6,707 um2 spine cells
signoff-2        whole sign-off, both levels              +66.6     0         +12.2   0         2 rules  slice PASS, top OPEN (drc, tool rows)
rebudget-1       slice rebudgeted, both levels rebuilt    +50.2     0         +10.1   0         0        slice 4,908 um2, top 6,750 um2 cells
signoff-3        whole sign-off, rebudgeted design        +58.4     0         +8.3    0         2 rules  slice PASS, top OPEN (drc, tool rows)
release-1.0      release, clean clone, make signoff       +58.4     0         +8.3    0         2 rules  as signoff-3; top FAIL under --release
flat-crossing-1  flat and budget checks on release-1.0    +24.7     0         +7.8    n/a       n/a      3 port buses over the rebudget
eco-1            top ECO against the slice budgets        +58.4     0         +9.2    0         2 rules  28 cells resized, 39 added; budgets met
release-1.1      release, clean clone, make signoff       +58.4     0         +9.2    0         2 rules  slice PASS, tops OPEN; FAIL under --release
causes-1         added cells of release 1.1 by cause      +50.2     0         +10.1   n/a       n/a      4,683 hold buffers, 78% at input ports
top-route-4      top rebuilt on the budget models, ECO    +10.7     0         +10.1   0         0        38,787 cells, 2,037 hold buffers, 6,418 um2
release-1.2      release, one commit, make signoff        +23.6     0         +6.2    0         2 rules  slice PASS, tops OPEN; FAIL under --release
power-1          release 1.2's power by group and cause   n/a       n/a       n/a     n/a       n/a      top 270.0 mW, 51.8% macro clock pins
gate-place-1     macro clock gates, both levels rebuilt   +20.7     0         +10.2   0         0        37,406 cells, 884 hold buffers, 6,399 um2
release-1.3      release, one commit, make signoff        +47.3     0         +9.9    0         2 rules  slice PASS, tops OPEN; top skew 35.9 ps
clock-top-1      top's clock tree by stage, three fixes   +24.7     0         +8.8    0         n/a      skew 20.0 / 20.9 ps, 783 hold buffers
release-1.3.1    release, one commit, make signoff        +24.7     0         +8.8    0         2 rules  slice PASS, tops OPEN; skew 20.0 / 20.9 ps
completion-1     RTL mend, four top trials, routed         +3.6      0         +10.0   0         0        6,087 um2 spine cells, holds of four
release-1.4      release, one commit, make signoff        +40.5     0         +9.1    0         2 rules  slice PASS, tops OPEN; many queues 1000
tool-rows-1      top drc tried again on release 1.4       n/a       n/a       n/a     n/a       2 rules  58 and 2,608 markers, as before
===============  =======================================  ========  ========  ======  ========  =======  =====================================

The records are:

* ``synth-1.rst``: first synthesis of both levels and the choice of
  ``SKID_DEPTH``.
* ``slice-place-1.rst``: the slice's first placement.
* ``slice-route-1.rst``: the slice from placement to GDS and views.
* ``top-place-0.rst``: the top's first placement on a stand-in abstract.
* ``top-place-1.rst``: the top's scan, placement and clock tree on the slice's views.
* ``top-route-1.rst``: the top's first routing run, stopped in repair.
* ``top-route-2.rst``: the top from placement to GDS and flat timing.
* ``slice-signoff-1.rst``: the slice's port buffers, grid and sign-off by group.
* ``signoff-1.rst``: the first whole sign-off of both levels; its figures
  are in ``signoff.csv``, which ``make signoff-record`` writes.
* ``top-route-3.rst``: the top's clock tree bound and hold margin after the
  first sign-off.
* ``signoff-2.rst``: the second whole sign-off of both levels, with the own
  checks and the placement of the top's drc markers.
* ``mutants-1.rst``: the five surviving mutants, two new bench cases that
  kill two of them, and why the other three are not observable.
* ``rebudget-1.rst``: the slice's ports rebudgeted from flat timing, the flat
  port reference, the slice's north strap, and both levels rebuilt.
* ``signoff-3.rst``: the third whole sign-off, on the rebudgeted design, with
  a second draw of the top's decks and the own checks.
* ``release-1.0.rst``: release 1.0, built from a clean clone by ``make
  signoff`` and judged under the release bars at both levels.
* ``flat-crossing-1.rst``: the wiring of the nets across the slice pins in
  flat timing, and the first run of the port budget check on release 1.0.
* ``eco-1.rst``: the top's timing ECO against the slice's port budgets, with
  the budget models, the worst paths of the five buses and their figures
  before and after.
* ``release-1.1.rst``: release 1.1, built from a clean clone by ``make
  signoff`` with the ECO, and judged under the release bars at every level.
* ``causes-1.rst``: the release-1.1 top's hold buffers by the path they
  serve and its repeaters by net kind, and its extraction against sign-off's.
* ``top-route-4.rst``: the top rebuilt with the slice's budget models in
  every repair step, its trials, and its added cells by kind and cause.
* ``release-1.2.rst``: release 1.2, built from one commit in a clean clone
  by ``make signoff`` with the rebuilt top, and judged under the release
  bars at every level; its sign-off lines, own check results, cell kinds,
  port figures and MANIFEST are in ``release-1.2/``.
* ``power-1.rst``: release 1.2's power by group at each level, how often
  each macro port and register works, the slice at full rate, and the
  causes; the split by ``flow/power_groups.py`` is in ``power-1/``.
* ``gate-place-1.rst``: the macro clock gates of release 1.3 placed in both
  clock trees, their enable and hold paths, the slice's tree bound, and the
  skew of the routed trees.
* ``release-1.3.rst``: release 1.3, the macros' clocks gated, built once by
  ``make signoff`` at 34b8b91 and judged under the release bars; its
  sign-off lines, own check results, power by group, cell kinds, port
  figures and MANIFEST are in ``release-1.3/``.
* ``clock-top-1.rst``: the top's clock tree of releases 1.2 and 1.3 read
  stage by stage (``make report-clock-top``), the causes of release 1.3's
  skew, and the trial builds that fixed them; the comparisons are in
  ``clock-top-1/``.
* ``release-1.3.1.rst``: release 1.3.1, the top's clock tree balanced on the
  routed delays, built once by ``make signoff`` at 6984207 and judged under
  the release bars; its sign-off lines, own check results, power by group,
  cell kinds and causes, clock reading, port figures, port references and
  MANIFEST are in ``release-1.3.1/``, with the two scripts that wrote the
  excerpts and the port references (``excerpts.sh``, ``port_reference.tcl``).
* ``completion-1.rst``: the two faults of release 1.3.1's RTL that new bench
  cases showed (configuration slots overtaking held packets, completion
  bursts freezing a slice), their causes, the top's four layout trials and
  the bounds of the mend.
* ``release-1.4.rst``: release 1.4, the mended RTL laid out again, built
  once by ``make signoff`` at 2081a42 and judged under the release bars; its
  sign-off lines, own check results, cell kinds and causes, port
  references and MANIFEST are in ``release-1.4/``.
* ``tool-rows-1.rst``: the top's two drc rows tried again on release 1.4's
  layout with the same sign-off command; same markers, rows kept.
