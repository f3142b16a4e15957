# Khene-RQP

Khene-RQP is the striding receive-queue placement engine of a 400G
data-center NIC. Packets arrive from steering on a 512-bit stream, and each
one claims whole power-of-two strides from the cursor of its receive queue in
host pages that software posts ahead. The engine writes the packet's bytes to
the host at its queue's headroom and batches four 32-bit completion records
per queue. It is built in ASAP7 at 1.0 GHz as one top level, `rqp_top`, with
four page SRAMs and four copies of one hardened slice, `rqp_slice`, that each
own 256 of the 1,024 queues in six register files.

![Routed top](runs/release-1.2-small.png)

The routed `rqp_top` (320.22 x 268.11 um) of release 1.2 is shown above:
the four slices (north R0, south MX) around the spine, whose page SRAMs
stand upright side by side in its middle.

## Release 1.2

Release 1.2 is built from commit aa45c03, and tag `release-1.2` names the
commit that adds its record (runs/release-1.2.rst), which changes no file
that a build step reads. A clean clone of aa45c03, with an empty build
folder and an empty HOME, ran `make -j2 signoff` once at that one commit (1 h
45 min), and `signoff run --release` judged each level on the same build.
It is **not signed off**. The slice gives **SIGNOFF PASS**, also under the
release bars. The routed top and the ECO'd top that the hand-off carries
both give **SIGNOFF OPEN**, and SIGNOFF FAIL under the release bars, which
allow nothing open: the ECO'd top passes 30 checks, its frozen table
included, and drc fails only on two M4 rules that stand in `signoff/pending`
with a tool reason. Every own check passes.

What changed since release 1.1: the top is rebuilt, and the slice and the
RTL are those of release 1.1, the slice's hand-off files byte for byte but
for its port figures. The top's own flow now times the slice pins through
the slice's budget timing models in every repair step (placement, the
clock tree, global routes and routed repair), so the routed top meets every
slice port budget before its timing ECO, which then sized 74 cells and added
8 for its own setup margin. Its added cells were cut at their causes
(runs/causes-1.rst, runs/top-route-4.rst): most hold buffers of release 1.1
served the functional inputs, whose port buffers are now delay cells; hold
is repaired from global routes on, with the kit's delay cells and only at
ends that miss; and the placer keeps none of its own buffers. The top has
38,787 routed cells against 43,256, and 2,037 hold buffers against 4,722.
The spine's own power at the workload is 52.8 mW against 53.3 mW (clock
tree 5.31 mW against 5.38). Setup and hold at the top are lower than in
release 1.1 (+23.6 and +6.2 ps against +58.4 and +9.2) and met in both
modes at every corner. The router's own repair on extracted wires now
stands in a hook under `tools/`, and the README and records give the routed
counts with and without taps. After the release build its wiring check
moved into a hook too, and a rebuild wrote the same databases
(runs/release-1.2.rst, section 7).

Release 1.1 (commit 9f9d72b, tag `release-1.1`, runs/release-1.1.rst) is
rebuilt from its own commit: clone the repository, `git checkout 9f9d72b`,
and run `make -j2 signoff` in the clone with an empty build folder. Its
record lists the SHA-256 sums of its hand-off databases (top
`6a01d548...`, slice `5716e158...`); that rebuild was not run again for
release 1.2. The slice of release 1.2 has the same sum as release 1.1's.

The targets of the specification against the measured results are listed
below. Each figure names the run that made it (records in `runs/`); the
figures of release-1.2 come from the build of commit aa45c03, and the top's
are those of the ECO'd top. Figures on paths through the register files and
page SRAMs rest on their typical-only views and are estimates. Routed cell
counts are the standard cells of the routed DEF without taps and fill.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | slice +24.8 ps, top +23.6 ps (sign-off) | release-1.2 |
| Hold at FF | >= 0 | slice +13.7 ps, top +6.2 ps (sign-off); flat +7.1 ps in the top | release-1.2 |
| One slice netlist closing flat timing in all four places | met | met at SS and FF in both modes on sign-off parasitics (own check `check-flat-timing`): setup +24.7 ps inside each slice and +100.5 ps or more across its pins, hold +13.8 ps and +32.3 ps | release-1.2 |
| Slice port budgets rebudgeted from flat timing | met by the slice | slice meets the rebudgeted set in both modes at SS and FF (sign-off) | release-1.2 |
| Spine within the slice port budgets at all four instances | met | met before and after the top's ECO: 416 figures within their budgets on sign-off parasitics (own checks `check-port-budget-routed` and `check-port-budget`), nearest 8.5 ps (`cfg_queue` hold) and 21.8 ps (`cfg_rdata` setup; 11.7 ps at `scan_out` before the ECO) | release-1.2 |
| Clock skew over the registers | none set (flow bound 25 ps) | slice 20.3 ps, top 24.5 ps at SS (own check `check-clock`) | release-1.2 |
| First write latency, no contention | <= 12 cycles | 11 (isolated packets 10) | release-1.2 (bench) |
| Ingress rate, 64-byte packets, headroom 0 | 1000 permille | 1000 | release-1.2 (bench, `+test=workload`) |
| Ingress rate at headroom 2 (host-port bound) | 500 permille | 511 over the window, 500 in steady state | release-1.2 (bench, `+test=workload`) |
| SLVT share | <= 25% of cells | 0% at both levels (own check `check-slvt`) | release-1.2 |
| Static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.46%, top 2.22%, sum 2.43% on VDD and 2.64% on VSS (estimates, typical-only macro views) | release-1.2 |
| Spine power at the workload (top less its four slices, TT) | lower than release 1.1's 53.3 mW | 52.8 mW, of which its clock tree 5.31 mW (sign-off: 270.0 mW less 4 x 54.3 mW) | release-1.2 |
| Cells per slice | 22,000 planned, 1.5 times at most | 22,404 synthesized (SKID_DEPTH 4), 27,610 routed, 29,681 with its 2,071 taps | release-1.2 |
| Cells at the top | 27,500 planned, 1.5 times at most | 27,470 synthesized, 38,787 routed (43,256 in release 1.1), 43,981 with its 5,194 taps | release-1.2 |
| Cells as placed, four slices and the top | about 119,000 cells and 28 SRAM macros (the specification's estimate) | 149,227 cells without taps and fill (153,696 in release 1.1), 162,705 with the 13,478 taps; 28 macros | release-1.2 |
| Die area | 12,178 um2 slice, 85,855 um2 top | 12,177 um2 and 85,854 um2 (goals met) | release-1.2 |
| Mutants caught | 26 of 30, 14 of 20 | top 29 and 19, slice 29 and 20 (the three survivors are not observable at the ports) | release-1.2 |
| Coverage | 90% lines and branches | top 99.8% and 99.8%, slice 100% and 100% | release-1.2 |

## Closed and open

Closed: both levels meet timing at every corner and mode on sign-off
parasitics, flat timing meets in all four slice places, the spine keeps to
the slice's port budgets at all four instances in the top's own flow and
after its ECO, the top's hold buffers are under half of release 1.1's and
its routed cells and spine power lower, the slice is signed off,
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
- `cells-kinds`: the top of release 1.2 keeps every kind of added cell at
  or under release 1.1's count but the design repair buffers (3,040 against
  945) and the input port buffers (682 against 656), which rise by cells
  that changed their name, not their count (runs/top-route-4.rst).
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
top, builds the hand-off set and runs the own checks, outside CI. Under
`make -j2` the two tops' sign-offs run side by side once the slice's has
passed; that took 1 h 45 min in release-1.2, most of it the two tops' drc.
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
