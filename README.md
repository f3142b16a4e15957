# Khene-RQP

Khene-RQP is the striding receive-queue placement engine of a 400G
data-center NIC. Packets arrive from steering on a 512-bit stream, and each
one claims whole power-of-two strides from the cursor of its receive queue in
host pages that software posts ahead. The engine writes the packet's bytes to
the host at its queue's headroom and batches four 32-bit completion records
per queue. It is built in ASAP7 at 1.0 GHz as one top level, `rqp_top`, with
four page SRAMs and four copies of one hardened slice, `rqp_slice`, that each
own 256 of the 1,024 queues in six register files.

![Routed top](runs/release-1.4-small.png)

The routed `rqp_top` (320.22 x 268.11 um) of release 1.4 is shown above:
the four slices (north R0, south MX) around the spine, whose page SRAMs
stand upright side by side in its middle.

## Release 1.4

Release 1.4 is built from commit 2081a42, and tag `release-1.4` names the
commit that adds its record (runs/release-1.4.rst), which changes no file
that a build step reads. A clean clone of 2081a42, with an empty build
folder and an empty HOME, ran `make -j2 signoff` once at that one commit,
and `signoff run --release` judged the slice, the ECO'd top and the routed
top on the same build.
It is **not signed off**, on the sign-off command's drc alone. The slice
gives **SIGNOFF PASS**, also under the release bars. The routed top and the
ECO'd top that the hand-off carries both give **SIGNOFF OPEN**: drc is open
only on the two M4 rules that stand in `signoff/pending` with a tool reason,
and every other check passes. Under the release bars, which allow nothing
open, both tops give SIGNOFF FAIL on those two rows alone
(runs/release-1.4.rst). Every own check passes.

What changed since release 1.3.1 is the RTL, in two faults that new bench
cases showed (runs/completion-1.rst):

- A configuration slot could overtake packets that the ingress had accepted
  before its APB access, so a CURSOR read could return a later cursor, a
  CONTEXT write could change a packet taken before it, and a FLUSH could
  leave a record behind. The slot now waits for the beats that the ingress
  held when the access reached the core.
- Completions made in consecutive cycles froze a slice with `cpl_ready`
  high. The slice's completion queue now freezes only when it will be full,
  and the top tags a completion with only the writes that may be its own,
  so its four-entry holds take one completion per cycle.

Both levels were laid out again by the same flow. No port, pin position,
outline, layer, constraint, budget, margin or uncertainty changed. The
top's timing ECO (`eco/top_timing.tcl`) still runs on the routed top in
the build; no ECO script or patch was left unused.

| Figure | Goal | Release 1.3.1 | Release 1.4 |
|---|---|---|---|
| Many queues of one slice, worst phase (`bench_ingress_permille_many_queues`) | 1000 permille | 986 (random phase only) | 1000 |
| Same, 4 and 16 queues in turn | 1000 permille | 948 and 920 (bench of 8fad20a on the old RTL) | 1000 and 1000 |
| First write latency by the contention cases of section 4.2 | <= 12 cycles | 14 (same bench) | 10 (11 over all runs) |
| Slot behind held packets: CURSOR, CONTEXT, FLUSH | outcome of Interface, section 9 | fail, fail, fail | pass |

Release 1.3.1 is rebuilt from its own commit: clone the repository, `git
checkout 6984207`, and run `make -j2 signoff` in the clone with an empty
build folder (runs/release-1.3.1.rst). Releases 1.3 (34b8b91), 1.2
(aa45c03) and 1.1 (9f9d72b) are rebuilt the same way from theirs.

The targets of the specification against the measured results are listed
below. Each figure names the run that made it (records in `runs/`); the
figures of release-1.4 come from the build of commit 2081a42, and the top's
are those of the ECO'd top. Figures on paths through the register files and
page SRAMs rest on their typical-only views and are estimates, as are all
power and IR figures. Routed cell counts are the standard cells of the
routed DEF without taps and fill.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | slice +63.5 ps, top +40.5 ps (sign-off; release 1.3.1: +54.7 and +24.7 ps) | release-1.4 |
| Hold at FF | >= 0 | slice +9.0 ps, top +9.1 ps (sign-off) | release-1.4 |
| One slice netlist closing flat timing in all four places | met | met at SS and FF in both modes on sign-off parasitics, across the pins at least +100.8 ps of setup and +35.0 ps of hold (own check `check-flat-timing`) | release-1.4 |
| Slice port budgets rebudgeted from flat timing | met by the slice | slice meets the rebudgeted set in both modes at SS and FF (sign-off) | release-1.4 |
| Spine within the slice port budgets at all four instances | met | met before and after the top's ECO: 416 figures within their budgets (own checks `check-port-budget-routed` and `check-port-budget`) | release-1.4 |
| Clock skew over the registers | none set (flow bound 25 ps) | slice 14.7 ps, top 20.4 ps at SS and 23.1 ps at FF (own check `check-clock`) | release-1.4 |
| First write latency, no contention | <= 12 cycles | 10 in the workload, 11 over all bench runs (isolated packets 10) | release-1.4 (bench) |
| Ingress rate, 64-byte packets, headroom 0, one queue | 1000 permille | 1000 | release-1.4 (bench, `+test=workload`) |
| Ingress rate, 64-byte packets, headroom 0, many queues of one slice | 1000 permille | 1000 in each phase: 64 queues at random, 4 and 16 in turn | release-1.4 (bench, `+test=workload`) |
| Ingress rate at headroom 2 (host-port bound) | 500 permille | 511 over the window, 500 in steady state | release-1.4 (bench, `+test=workload`) |
| SLVT share | <= 25% of cells | 0% at both levels (own check `check-slvt`) | release-1.4 |
| Static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.23%, top 1.47%, sum 1.70% on VDD and 1.43% on VSS | release-1.4 |
| Power | slice 40 mW, spine 47 mW, top 210 mW | 22.7, 42.2 (clock tree 5.32) and 132.9 mW | release-1.4 |
| Cells per slice | 22,000 planned, 1.5 times at most | 22,149 synthesized (SKID_DEPTH 4), 27,407 routed, 29,478 with its 2,071 taps | release-1.4 |
| Cells at the top | 27,500 planned, 1.5 times at most | 27,305 synthesized, 36,954 routed, 42,148 with its 5,194 taps; 793 hold buffers | release-1.4 |
| Cells as placed, four slices and the top | about 119,000 cells and 28 SRAM macros (the specification's estimate) | 146,582 cells without taps and fill, 160,060 with the 13,478 taps; 28 macros | release-1.4 |
| Die area | 12,178 um2 slice, 85,855 um2 top | 12,177 um2 and 85,854 um2 (goals met) | release-1.4 |
| Mutants caught | 26 of 30, 14 of 20 | top 29 and 19, slice 29 and 20 (the survivors are not observable at the ports) | release-1.4 |
| Coverage | 90% lines and branches | top 99.8% and 99.8%, slice 100% and 100% | release-1.4 |

## Closed and open

Closed in release 1.4: configuration slots keep their order behind the
beats that the ingress held when the access reached the core, for every
slot kind, and a slice takes one 64-byte packet per cycle over many queues
with the first write latency within 12 cycles, both judged by the bench
(`bench_ingress_permille_many_queues`, goal 1000, and
`bench_max_first_write_latency`, goal 12). Both levels meet timing at every
corner and mode on sign-off parasitics, flat timing meets in all four slice
places, the spine keeps to the slice's port budgets at all four instances
before and after the top's ECO, `check-clock` passes at both levels and
corners, power meets every target, the scan flushes pass at both levels,
the slice is signed off, and the hand-off set (`make handoff`) holds both
levels' layouts, routed databases, views, constraints, pin order and port
figures with a MANIFEST of sums. The integration notes are
`doc/integration.rst`.

Open, in `signoff/pending`:

- `rqp_top:drc:rule/M4.S.2` and `rqp_top:drc:rule/M4.W.3` (tool), and the
  same two rows of `rqp_top_eco`: at the top the sign-off command draws the
  LEF pins of the top's own black boxes but not of the register files
  inside the slices' layout, so the slices' via landings onto those macros'
  supply bars stand alone. The same shapes pass at the slice level. The own
  check `check-nested-drc` stands in, and places every marker within a
  register file. The rows were tried again in this release's runs, and
  once more on its layout alone (runs/tool-rows-1.rst): the deck found 58
  and 2,608 markers each time, all on a register file.
- `cells-kinds`: the top keeps every kind of added cell at or under release
  1.1's count but the design repair buffers (2,848 against 945) and the
  input port buffers (682 against 656). Every design repair buffer is a
  slew repair buffer, and 1,667 of them lie on the nets that cross a slice
  edge (`flow/cell_causes.tcl`). No flow fault was found.

Open in the design, outside `signoff/pending` since no limit binds it: the
enables of seven clock gates of `u_merge` (`merge_ready`, `out_free`,
`!out_skid_valid`, `west_skid_load`, `east_skid_load`, `cpl_free`,
`!cpl_skid_valid`) say that a stage can take a beat, not that one arrives.
They close only while the host port stalls, which the workload never does,
so 3,642 of the unit's registers are clocked on every edge although its
registers take a new value on 11.5% of edges, and those clock pins draw
about 4.4 mW of the spine's 42.2 mW (estimate, runs/release-1.4/power_top.txt;
the cause is read in runs/release-1.3.1.rst, section 8). An enable that
also asked for an arriving beat would close them in idle cycles. Release 1.4 changes
the RTL only where its two faults asked, so this is left to a later
release.

Known limits of the testbench: the latency probe infers the refill,
configuration slot and tail-line windows from the ports, and counts any
slice's tail-line hold; the `random` and `stalls` runs drive `cpl_ready`
low at random, so they judge the latency of only a few isolated packets; a
packet delayed at the ingress behind another slice's beat (while that
slice is still frozen after its ready returned high) meets none of the
contention cases of section 4.2, and no run showed one; the probe looks
for refill stalls, configuration slots and tail lines from the packet's
start beat, and for other slices' writes only from the tenth cycle after
it, where section 4.2 counts them from the last cycle in which the slice
held nothing, so it also judges a packet delayed by contention met earlier
in its slice's busy period, and would fail the bench on one over 12 cycles,
which no run showed; and `+test=review`
with seed 3, which no sign-off run uses, hangs because two of its cases
can draw the same queues.

The RTL is frozen at commit d72c14c; its freezes before that were at
2dec4ee (releases 1.3 and 1.3.1) and 5a2df4f. The design review's findings
are in `doc/design_review.rst`. One mutant of the slice's run survives that
only holds a macro's clock gate open through its test enable; it changes
power alone and cannot be seen at the ports.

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
passed; that took 45 min in release-1.4, most of it the two tops' sign-off.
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
