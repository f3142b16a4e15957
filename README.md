# Khene-RQP

Khene-RQP is the striding receive-queue placement engine of a 400G
data-center NIC. Packets arrive from steering on a 512-bit stream, and each
one claims whole power-of-two strides from the cursor of its receive queue in
host pages that software posts ahead. The engine writes the packet's bytes to
the host at its queue's headroom and batches four 32-bit completion records
per queue. It is built in ASAP7 at 1.0 GHz as one top level, `rqp_top`, with
four page SRAMs and four copies of one hardened slice, `rqp_slice`, that each
own 256 of the 1,024 queues in six register files.

![Routed top](runs/release-1.3-small.png)

The routed `rqp_top` (320.22 x 268.11 um) of release 1.3 is shown above:
the four slices (north R0, south MX) around the spine, whose page SRAMs
stand upright side by side in its middle.

## Release 1.3

Release 1.3 is built from commit 34b8b91, and tag `release-1.3` names the
commit that adds its record (runs/release-1.3.rst), which changes no file
that a build step reads. A clean clone of 34b8b91, with an empty build
folder and an empty HOME, ran `make -j2 signoff` once at that one commit
(2 h 6 min), and `signoff run --release` judged the slice and the ECO'd top on the same
build. It is **not signed off**. The slice gives **SIGNOFF PASS**, also
under the release bars. The routed top and the ECO'd top that the hand-off
carries both give **SIGNOFF OPEN**: drc is open only on the two M4 rules that
stand in `signoff/pending` with a tool reason. Under the release bars, which
allow nothing open, the ECO'd top gives SIGNOFF FAIL on those two rows alone;
the routed top's release run was still in drc when the record was closed
(runs/release-1.3.rst, section 7). Of the
own checks, `check-clock` fails at the top (below); every other one passes.

What changed since release 1.2: every macro is now clocked through a clock
gate of its own, behind the existing wrappers. Each register file port
(`rqp_ram_1r1w`) and each page SRAM (`rqp_ram_sp`) has an `rqp_clock_gate`
that opens only in a cycle in which that port reads or writes, and in every
cycle of shift mode through `scan_en`. The kit's Liberty charges each macro
clock pin on every edge whether the port is enabled or not, and no port was
enabled in more than 8.5% of the workload's cycles, so the macro clock pins
took 51.8% of the top's power (runs/power-1.rst). Nothing changes at a port
of either level. After the tree is built, each macro gate is tried on its
leaf and one level nearer the root at several sizes, and the place and size
nearest the registers' mean are kept (`flow/macro_gates.tcl`); the slice's
tree builder is asked for 15 ps of skew, which cut the top's hold buffers
from 2,384 to 884 (runs/gate-place-1.rst). The RTL freeze is declared again
at commit 2dec4ee, whose only change is these gates, for the power record of
power-1.

| Power at the workload (TT, sign-off) | Target | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Slice (`u_slice0`) | <= 40.0 mW | 54.3 mW | 22.9 mW |
| Spine (top less four slices) | <= 47.0 mW | 52.8 mW (clock tree 5.31) | 43.2 mW (clock tree 5.45) |
| Top | <= 210 mW | 270.0 mW | 134.9 mW |
| Busy slice, `u_slice0` at full rate, 1,130 to 1,490 ns of the workload | <= release 1.2 | 68.7 mW | 52.9 mW |

The busy slice is the slice's sign-off power over that window
(`signoff/rqp_slice_busy.toml`, the same configuration with the power
window set), in which `u_slice0` takes 64-byte packets at one a cycle. The
saving there, 15.8 mW, is that of busy cycles; over the whole workload it is
31.4 mW.

Release 1.2 (commit aa45c03, tag `release-1.2`, runs/release-1.2.rst) is
rebuilt from its own commit: clone the repository, `git checkout aa45c03`,
and run `make -j2 signoff` in the clone with an empty build folder. Its
record lists the SHA-256 sums of its hand-off databases (slice
`5716e158...`, routed top `dd948b99...`, ECO'd top `25fd265b...`); that
rebuild was not run again for release 1.3. Release 1.1 is rebuilt the same
way from 9f9d72b (runs/release-1.1.rst).

The targets of the specification against the measured results are listed
below. Each figure names the run that made it (records in `runs/`); the
figures of release-1.3 come from the build of commit 34b8b91, and the top's
are those of the ECO'd top. Figures on paths through the register files and
page SRAMs rest on their typical-only views and are estimates, as are all
power and IR figures. Routed cell counts are the standard cells of the
routed DEF without taps and fill.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | slice +54.7 ps, top +47.3 ps (sign-off) | release-1.3 |
| Hold at FF | >= 0 | slice +10.0 ps, top +9.9 ps (sign-off) | release-1.3 |
| One slice netlist closing flat timing in all four places | met | met at SS and FF in both modes on sign-off parasitics (own check `check-flat-timing`) | release-1.3 |
| Slice port budgets rebudgeted from flat timing | met by the slice | slice meets the rebudgeted set in both modes at SS and FF (sign-off) | release-1.3 |
| Spine within the slice port budgets at all four instances | met | met before and after the top's ECO: 416 figures within their budgets (own checks `check-port-budget-routed` and `check-port-budget`) | release-1.3 |
| Clock skew over the registers | none set (flow bound 25 ps) | slice 12.9 ps; **top 35.9 ps at SS, 30.5 ps at FF, over the bound** (own check `check-clock`) | release-1.3 |
| First write latency, no contention | <= 12 cycles | 11 (isolated packets 10) | release-1.3 (bench) |
| Ingress rate, 64-byte packets, headroom 0 | 1000 permille | 1000 | release-1.3 (bench, `+test=workload`) |
| Ingress rate at headroom 2 (host-port bound) | 500 permille | 511 over the window, 500 in steady state | release-1.3 (bench, `+test=workload`) |
| SLVT share | <= 25% of cells | 0% at both levels (own check `check-slvt`) | release-1.3 |
| Static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.23%, top 1.58%, sum 1.80% on VDD and 1.53% on VSS (release 1.2: 2.43% and 2.64%) | release-1.3 |
| Power | slice 40 mW, spine 47 mW, top 210 mW | 22.9, 43.2 and 134.9 mW (table above) | release-1.3 |
| Cells per slice | 22,000 planned, 1.5 times at most | 22,529 synthesized (SKID_DEPTH 4), 27,910 routed (27,610 in release 1.2), 29,981 with its 2,071 taps | release-1.3 |
| Cells at the top | 27,500 planned, 1.5 times at most | 27,321 synthesized, 37,406 routed (38,787 in release 1.2), 42,600 with its 5,194 taps; 884 hold buffers (2,037) | release-1.3 |
| Cells as placed, four slices and the top | about 119,000 cells and 28 SRAM macros (the specification's estimate) | 149,046 cells without taps and fill (149,227 in release 1.2), 162,524 with the 13,478 taps; 28 macros | release-1.3 |
| Die area | 12,178 um2 slice, 85,855 um2 top | 12,177 um2 and 85,854 um2 (goals met) | release-1.3 |
| Mutants caught | 26 of 30, 14 of 20 | top 29 and 19, slice 29 and 20 (the survivors are not observable at the ports) | release-1.3 |
| Coverage | 90% lines and branches | top 99.8% and 99.8%, slice 100% and 100% | release-1.3 |

## Closed and open

Closed: the macro clocks are gated at their cause, and power meets every
target of release 1.3 (slice 22.9 mW, spine 43.2 mW, top 134.9 mW, busy
slice 52.9 mW). Both levels meet timing at every corner and mode on
sign-off parasitics, flat timing meets in all four slice places, the spine
keeps to the slice's port budgets at all four instances in the top's own
flow and after its ECO, the routed cells of the top fell to 37,406 and its
hold buffers to 884, the scan flushes pass at both levels, the slice is
signed off, and the hand-off set (`make handoff`) holds both levels'
layouts, routed databases, views, constraints, pin order and port figures
with a MANIFEST of sums. The integration notes are `doc/integration.rst`.

Open, in `signoff/pending`:

- `skew-top`: the own check `check-clock` reads 35.9 ps of skew over the
  top's registers at SS and 30.5 ps at FF, over the flow's 25 ps bound
  (release 1.2: 24.5 and 18.4 ps). The top's tree builder left 16.7 ps
  before routing (6.8 ps in release 1.2), and the slices' registers arrive
  13.9 to 24.0 ps after the top's mean. Asking the top's tree builder for
  less built the same tree, and with the slice's tree asked for 25 ps in
  place of 15 the top missed its hold buffer target instead (2,384 against
  2,361). Sign-off's own clocks check, setup, hold, flat timing and the port
  budgets are met (runs/gate-place-1.rst). The cause was not found.
- `rqp_top:drc:rule/M4.S.2` and `rqp_top:drc:rule/M4.W.3` (tool), and the
  same two rows of `rqp_top_eco`: at the top the sign-off command draws the
  LEF pins of the top's own black boxes but not of the register files
  inside the slices' layout, so the slices' via landings onto those macros'
  supply bars stand alone. The same shapes pass at the slice level. The own
  check `check-nested-drc` stands in, and places every marker within a
  register file.
- `cells-kinds`: the top of release 1.3 keeps every kind of added cell at
  or under release 1.1's count but the design repair buffers (3,357 against
  945) and the input port buffers (682 against 656). Both rose in release
  1.2 by cells that changed their name, not their count
  (runs/top-route-4.rst). The design repair buffers rose by 317 more in
  release 1.3, which were not traced to a cause; design repair and setup
  repeaters together fell to 7,034 (7,202 in release 1.2).
- `limits-cells`: the locked cell figures are twice the first plan and are
  read by the sign-off command as the plan, so its size bar is looser than
  the corrected plan that `check-cells` holds.

The RTL is frozen at commit 2dec4ee, which gates the macros' clocks for the
power record of runs/power-1.rst; its freeze before that was at 5a2df4f.
The design review's findings are in `doc/design_review.rst`. One mutant of
the slice's run survives that only holds a macro's clock gate open through
its test enable; it changes power alone and cannot be seen at the ports.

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
passed; that took 2 h 6 min in release-1.3, most of it the two tops' drc.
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
