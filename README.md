# Khene-RQP

Khene-RQP is the striding receive-queue placement engine of a 400G
data-center NIC. Packets arrive from steering on a 512-bit stream, and each
one claims whole power-of-two strides from the cursor of its receive queue in
host pages that software posts ahead. The engine writes the packet's bytes to
the host at its queue's headroom and batches four 32-bit completion records
per queue. It is built in ASAP7 at 1.0 GHz as one top level, `rqp_top`, with
four page SRAMs and four copies of one hardened slice, `rqp_slice`, that each
own 256 of the 1,024 queues in six register files.

![Routed top](runs/release-1.1-small.png)

The routed `rqp_top` (320.22 x 268.11 um) of release 1.1 is shown above:
the four slices (north R0, south MX) around the spine, whose page SRAMs
stand upright side by side in its middle.

## Release 1.1

Release 1.1 is commit 9f9d72b (tag `release-1.1`), built from a clean clone
by `make signoff` and also judged under the release bars at every level
(runs/release-1.1.rst). It is **not signed off**. The slice gives **SIGNOFF
PASS**, also under the release bars. The routed top of release 1.0 and the
ECO'd top that the hand-off carries both give **SIGNOFF OPEN**, and SIGNOFF
FAIL under the release bars, which allow nothing open: the ECO'd top passes
30 checks, its frozen table included, and drc fails only on two M4 rules
that stand in `signoff/pending` with a tool reason. Every own check passes.

Since release 1.0 the top is held to the slice's port budgets. The routed
top of 1.0 was built against the slice's timing view and took up to 81.5 ps
more of a slice output than its budget on sign-off parasitics. A timing ECO
on its routed database (`eco/top_timing.tcl`) times the slice pins through
budget timing models of the slice and sized 28 cells and added 39 hold
buffers, leaving every other cell in place (runs/eco-1.rst). The own check
`check-port-budget` holds the spine to the budgets at all four instances,
and the flat checks now stop on a net across a slice pin that lacks either
level's wiring (runs/flat-crossing-1.rst). The hand-off set carries the
ECO'd top, and the specification and integration notes say how a rebuilt
top must carry the budgets into its own flow. The slice and the RTL are
those of release 1.0.

## After release 1.1: the top rebuilt on the slice budgets

The top's own flow now times the slice pins through the slice's budget
timing models in every repair step, and its added cells were cut at their
causes (runs/causes-1.rst, runs/top-route-4.rst). Most hold buffers of
release 1.1 served the functional inputs, which may change at the mean clock
arrival. Their port buffers are now delay cells, hold is repaired from
global routes on with the kit's delay cells and only at ends that miss, and
the placer keeps none of its own buffers. The rebuilt top has 38,787 routed
cells against 43,256 and 2,037 hold buffers against 4,722. It met every
slice port budget before its timing ECO, which then sized 74 cells and
added 8 for the setup margin alone.

The sign-off command's runs on the build of commit c6d1491 read setup
+23.6 ps and hold +6.2 ps on the ECO'd top, and spine power of 52.8 mW
against 53.3 mW. Their drc stays open on the same two tool rows, and their
verdict and the levels check's run order are in runs/top-route-4.rst. Every
own check passes on this build. The design as placed holds 149,227 cells
without taps and fill. Two kinds of added cell rise by name (`cells-kinds`
in `signoff/pending`). This top is not released yet. Release 1.2 is to be
built from one commit by `make signoff` in a clean clone, and until then the
tables below are release 1.1's.

The targets of the specification against the measured results are listed
below. Each figure names the run that made it (records in `runs/`); the
figures of release-1.1 come from commit 9f9d72b, and the top's are those of
the ECO'd top. Figures on paths through the register files and page SRAMs
rest on their typical-only views and are estimates. Routed cell counts are
the standard cells of the routed DEF without taps and fill.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | slice +24.8 ps, top +58.35 ps (sign-off) | release-1.1 |
| Hold at FF | >= 0 | slice +13.7 ps, top +9.2 ps (sign-off); flat +8.3 ps in the top | release-1.1 |
| One slice netlist closing flat timing in all four places | met | met at SS and FF in both modes on sign-off parasitics (own check `check-flat-timing`): setup +24.7 ps inside each slice and +111.0 ps or more across its pins, hold +13.8 ps and +31.9 ps | release-1.1 |
| Slice port budgets rebudgeted from flat timing | met by the slice | slice meets the rebudgeted set in both modes at SS and FF (sign-off) | release-1.1 |
| Spine within the slice port budgets at all four instances | met | met: 416 figures within their budgets on sign-off parasitics (own check `check-port-budget`), nearest `in_page` at 3.9 ps (hold) and 12.6 ps (setup); release 1.0 missed on 3 buses | release-1.1, eco-1 |
| Clock skew over the registers | none set (flow bound 25 ps) | slice 20.3 ps, top 21.4 ps at SS (own check `check-clock`) | release-1.1 |
| First write latency, no contention | <= 12 cycles | 11 (isolated packets 10) | release-1.1 (bench) |
| Ingress rate, 64-byte packets, headroom 0 | 1000 permille | 1000 | release-1.1 (bench, `+test=workload`) |
| Ingress rate at headroom 2 (host-port bound) | 500 permille | 511 over the window, 500 in steady state | release-1.1 (bench, `+test=workload`) |
| SLVT share | <= 25% of cells | 0% at both levels (own check `check-slvt`) | release-1.1 |
| Static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.46%, top 2.22%, sum 2.64% on VSS (estimates, typical-only macro views) | release-1.1 |
| Cells per slice | 22,000 planned, 1.5 times at most | 22,404 synthesized (SKID_DEPTH 4), 27,610 routed, 29,681 with its 2,071 taps | release-1.1 |
| Cells at the top | 27,500 planned, 1.5 times at most | 27,470 synthesized, 43,256 routed, 48,450 with its 5,194 taps | release-1.1 |
| Cells as placed, four slices and the top | about 119,000 cells and 28 SRAM macros (the specification's estimate) | 153,696 cells without taps and fill, 167,174 with the 13,478 taps; 28 macros | release-1.1 |
| Die area | 12,178 um2 slice, 85,855 um2 top | 12,177 um2 and 85,854 um2 (goals met) | release-1.1 |
| Mutants caught | 26 of 30, 14 of 20 | top 29 and 19, slice 29 and 20 (the three survivors are not observable at the ports) | release-1.1 |
| Coverage | 90% lines and branches | top 99.8% and 99.8%, slice 100% and 100% | release-1.1 |

## Closed and open

Closed: both levels meet timing at every corner and mode on sign-off
parasitics, flat timing meets in all four slice places, the spine keeps to
the slice's port budgets at all four instances, the slice is signed off,
and the hand-off set (`make handoff`) holds both levels' layouts, routed
databases, views, constraints, pin order and port figures with a MANIFEST
of sums. The integration notes are `doc/integration.rst`.

Open, in `signoff/pending`:

- `rqp_top:drc:rule/M4.S.2` and `rqp_top:drc:rule/M4.W.3` (tool), and the
  same two rows of `rqp_top_eco`: at the top the sign-off command draws the
  LEF pins of the top's own black boxes but not of the register files
  inside the slices' layout, so the slices' via landings onto those macros'
  supply bars stand alone. The same shapes pass at the slice level. The own
  check `check-nested-drc` stands in, and places all 2,624 markers within a
  register file.
- `cells-kinds`: the rebuilt top (not yet released) keeps every kind of
  added cell at or under release 1.1's count but the design repair buffers
  and the input port buffers, which rise by cells that changed their name.
- `limits-cells`: the locked cell figures are twice the first plan and are
  read by the sign-off command as the plan, so its size bar is looser than
  the corrected plan that `check-cells` holds.

The RTL is frozen at commit 5a2df4f, and the design review's findings are
in `doc/design_review.rst`.

## Building

The one test command, which CI runs through `.ci/run`, is

    make ci

It synthesizes and places the slice through the floorplan check and the
equivalence proof of the placed netlist, runs the early sign-off on the placed
slice and on the top's netlist, and runs the testbench, coverage and mutants
at both levels. `make signoff` builds both levels to GDS, applies the top's
timing ECO, runs the sign-off command on the slice, the top and the ECO'd
top, builds the hand-off set and runs the own checks, outside CI (3 h 0 min in
release-1.1, most of it the two tops' drc). Under `make -j2` the two tops'
sign-offs now run side by side once the slice's has passed.
The stages of each level have their own targets, listed with the hand-off
set in `doc/integration.rst`. A stage is redone when the content of a
committed file that it reads changes, not its date.

The own checks (`make own-checks`) are a four-state reset run, cell counts
against the plan, the SLVT share, scan flushes through every chain of both
levels, skew and insertion delay, the summed IR drop of both levels, flat
timing of the top with all four slices with both levels' wiring on every
net across a slice pin, the spine's figures at the slice pins against the
slice's port budgets before and after the top's ECO, the placement of the top's drc
markers and the pin order of both levels. Each one is seen to fail on a bad
input in `tests/cases/` or made from the netlist at run time.

The project needs the machine's EDA tools and the installed `signoff`
command, which is the project's sign-off and is configured in `signoff/`.
The implementation tools, their versions and which step each runs are listed
in `tools/README.rst`. `make model` runs the protocol models (outside CI;
they need the Debian package rumur).

## Contents

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/`, `model/` | testbench, macro and cell simulation models, reference model, protocol models |
| `constraints/` | constraints of each level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records |
| `tools/` | everything that names the implementation tools |
| `tests/cases/` | inputs that the own checks must fail |
