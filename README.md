# Khene-RQP

Khene-RQP is the striding receive-queue placement engine of a 400G
data-center NIC. Packets arrive from steering on a 512-bit stream, and each
one claims whole power-of-two strides from the cursor of its receive queue in
host pages that software posts ahead. The engine writes the packet's bytes to
the host at its queue's headroom and batches four 32-bit completion records
per queue. It is built in ASAP7 at 1.0 GHz as one top level, `rqp_top`, with
four page SRAMs and four copies of one hardened slice, `rqp_slice`, that each
own 256 of the 1,024 queues in six register files.

![Routed top](runs/release-1.3.1-small.png)

The routed `rqp_top` (320.22 x 268.11 um) of release 1.3.1 is shown above:
the four slices (north R0, south MX) around the spine, whose page SRAMs
stand upright side by side in its middle.

## Release 1.3.1

Release 1.3.1 is built from commit 6984207, and tag `release-1.3.1` names the
commit that adds its record (runs/release-1.3.1.rst), which changes no file
that a build step reads but the pending list, from which it removes the
`skew-top` row of an own check. A clean clone of 6984207, with an empty build folder
and an empty HOME, ran `make -j2 signoff` once at that one commit (54 min), and
`signoff run --release` judged the slice, the ECO'd top and the routed top
on the same build.
It is **not signed off**, on the sign-off command's drc alone. The slice
gives **SIGNOFF PASS**, also under the release bars. The routed top and the
ECO'd top that the hand-off carries both give **SIGNOFF OPEN**: drc is open
only on the two M4 rules that stand in `signoff/pending` with a tool reason,
and every other check passes. Under the release bars, which allow nothing
open, both tops give SIGNOFF FAIL on those two rows alone
(runs/release-1.3.1.rst, section 11). Every own check
passes, `check-clock` among them.

What changed since release 1.3: the top's clock tree is balanced on the
delays that the routed tree will have. Release 1.3's tree step and global
route estimated clock wire by the wire values alone, which priced the trunks
on M6 and M7 at M5's resistance and the leaf nets on M2 to M4 below theirs.
Routing then moved its branches by 2.6 to 31.0 ps, and the top's registers
and page SRAM clock pins spread over 35.9 ps at SS and 30.5 ps at FF against
the flow's 25 ps bound. Both steps now estimate by the kit's extraction
rules, which foretold the routed mean within 1 ps, and each page SRAM's
clock gate and the buffer behind it are sized by the worse of SS and FF,
since the gates balanced at SS alone came about 10 ps early at FF
(runs/clock-top-1.rst). The RTL, the testbench, the slice's layout, the
budgets, margins and uncertainties are unchanged; the slice's databases are
byte for byte those of release 1.3. The locked limits now give `cells` as
the corrected plan (22,000 and 27,500), on which sign-off's size check
passes.

| Clock figure (sign-off parasitics of the ECO'd top) | Bound | Release 1.3 | Release 1.3.1 |
|---|---|---|---|
| Top registers and page SRAM clock pins, SS (`check-clock`) | 25 ps | 35.9 ps | 20.0 ps |
| Same, FF | 25 ps | 30.5 ps | 20.9 ps |
| Slices' registers from the top's mean, SS | within 25 ps | +13.9 to +24.0 ps | +12.3 to +16.4 ps |
| Slices' registers from the top's mean, FF | within 25 ps | +4.1 to +15.5 ps | +8.0 to +10.0 ps |
| Sign-off's `clock_skew_ns` | none set | 33.4 ps | 19.7 ps |
| Top hold buffers | 2,361 | 884 | 783 |

Release 1.3 is rebuilt from its own commit: clone the repository, `git
checkout 34b8b91`, and run `make -j2 signoff` in the clone with an empty
build folder (runs/release-1.3.rst). Releases 1.2 (aa45c03) and 1.1
(9f9d72b) are rebuilt the same way from theirs.

The targets of the specification against the measured results are listed
below. Each figure names the run that made it (records in `runs/`); the
figures of release-1.3.1 come from the build of commit 6984207, and the top's
are those of the ECO'd top. Figures on paths through the register files and
page SRAMs rest on their typical-only views and are estimates, as are all
power and IR figures. Routed cell counts are the standard cells of the
routed DEF without taps and fill.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | slice +54.7 ps, top +24.7 ps (sign-off; release 1.3: +47.3 ps) | release-1.3.1 |
| Hold at FF | >= 0 | slice +10.0 ps, top +8.8 ps (sign-off) | release-1.3.1 |
| One slice netlist closing flat timing in all four places | met | met at SS and FF in both modes on sign-off parasitics (own check `check-flat-timing`) | release-1.3.1 |
| Slice port budgets rebudgeted from flat timing | met by the slice | slice meets the rebudgeted set in both modes at SS and FF (sign-off) | release-1.3.1 |
| Spine within the slice port budgets at all four instances | met | met before and after the top's ECO: 416 figures within their budgets (own checks `check-port-budget-routed` and `check-port-budget`) | release-1.3.1 |
| Clock skew over the registers | none set (flow bound 25 ps) | slice 12.9 ps, top 20.0 ps at SS and 20.9 ps at FF (own check `check-clock`; release 1.3: 35.9 and 30.5 ps) | release-1.3.1 |
| First write latency, no contention | <= 12 cycles | 11 (isolated packets 10) | release-1.3.1 (bench) |
| Ingress rate, 64-byte packets, headroom 0 | 1000 permille | 1000 | release-1.3.1 (bench, `+test=workload`) |
| Ingress rate at headroom 2 (host-port bound) | 500 permille | 511 over the window, 500 in steady state | release-1.3.1 (bench, `+test=workload`) |
| SLVT share | <= 25% of cells | 0% at both levels (own check `check-slvt`) | release-1.3.1 |
| Static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.23%, top 1.55%, sum 1.77% on VDD and 1.49% on VSS (release 1.3: 1.80% and 1.53%) | release-1.3.1 |
| Power | slice 40 mW, spine 47 mW, top 210 mW | 22.9, 43.1 (clock tree 5.65) and 134.7 mW; busy slice 52.9 mW (release-1.3, same slice) | release-1.3.1 |
| Cells per slice | 22,000 planned, 1.5 times at most | 22,529 synthesized (SKID_DEPTH 4), 27,910 routed (27,610 in release 1.2), 29,981 with its 2,071 taps | release-1.3.1 |
| Cells at the top | 27,500 planned, 1.5 times at most | 27,321 synthesized, 36,646 routed (37,406 in release 1.3), 41,840 with its 5,194 taps; 783 hold buffers (884) | release-1.3.1 |
| Cells as placed, four slices and the top | about 119,000 cells and 28 SRAM macros (the specification's estimate) | 148,286 cells without taps and fill (149,046 in release 1.3), 161,764 with the 13,478 taps; 28 macros | release-1.3.1 |
| Die area | 12,178 um2 slice, 85,855 um2 top | 12,177 um2 and 85,854 um2 (goals met) | release-1.3.1 |
| Mutants caught | 26 of 30, 14 of 20 | top 29 and 19, slice 29 and 20 (the survivors are not observable at the ports) | release-1.3.1 |
| Coverage | 90% lines and branches | top 99.8% and 99.8%, slice 100% and 100% | release-1.3.1 |

## Closed and open

Closed in release 1.3.1: the top's clock tree meets the flow's 25 ps skew
bound at its cause. Its tree step and global route now estimate clock wire
by the kit's extraction rules, and the page SRAMs' clock gates and the
buffers behind them are sized by the worse corner; the own check
`check-clock` reads 20.0 ps at SS and 20.9 ps at FF over the top's
registers and page SRAM clock pins (35.9 and 30.5 ps in release 1.3), and
the slices' registers lie +12.3 to +16.4 ps from the top's mean at SS (+8.0 to +10.0 at FF)
(runs/clock-top-1.rst, runs/release-1.3.1.rst). The locked `cells` limits
are the corrected plan, and sign-off's size check passes on them. Both
levels meet timing at every corner and mode on sign-off parasitics, flat
timing meets in all four slice places, the spine keeps to the slice's port
budgets at all four instances before and after the top's ECO, the top's
hold buffers fell to 783 and its routed cells to 36,646, power
meets every target (slice 22.9 mW, spine 43.1 mW, top 134.7 mW), the
scan flushes pass at both levels, the slice is signed off, and the hand-off
set (`make handoff`) holds both levels' layouts, routed databases, views,
constraints, pin order and port figures with a MANIFEST of sums. The
integration notes are `doc/integration.rst`.

Open, in `signoff/pending`:

- `rqp_top:drc:rule/M4.S.2` and `rqp_top:drc:rule/M4.W.3` (tool), and the
  same two rows of `rqp_top_eco`: at the top the sign-off command draws the
  LEF pins of the top's own black boxes but not of the register files
  inside the slices' layout, so the slices' via landings onto those macros'
  supply bars stand alone. The same shapes pass at the slice level. The own
  check `check-nested-drc` stands in, and places every marker within a
  register file. The rows were tried again in this release's runs: the deck
  found 58 and 2,608 markers (42 and 2,582 in release 1.3), all on a
  register file.
- `cells-kinds`: the top keeps every kind of added cell at or under release
  1.1's count but the design repair buffers (3,549 against 945) and the
  input port buffers (682 against 656). Every design repair buffer is a slew
  repair buffer. The 317 added in release 1.3 and the 192 more in release
  1.3.1 lie on the nets that cross a slice edge, where setup repair now
  buffers less (`flow/cell_causes.tcl`): design repair and setup repeaters
  together fell to 6,242 (7,034 in release 1.3). No flow fault was found.

Open in the design, outside `signoff/pending` since no limit binds it: the
enables of seven clock gates of `u_merge` (`merge_ready`, `out_free`,
`!out_skid_valid`, `west_skid_load`, `east_skid_load`, `cpl_free`,
`!cpl_skid_valid`) say that a stage can take a beat, not that one arrives.
They close only while the host port stalls, which the workload never does,
so 3,634 of the unit's registers are clocked on every edge although the
unit's registers take a new value on 12.12% of edges; those clock pins draw
about 4.4 mW of the spine's 43.1 mW (estimate, runs/release-1.3.1.rst). An enable that also asked for
an arriving beat would close them in idle cycles. The RTL is frozen, and
the change is left to a later release (runs/release-1.3.1.rst, section 8).

The RTL is frozen at commit 2dec4ee, unchanged since release 1.3; its
freeze before that was at 5a2df4f. The design review's findings are in
`doc/design_review.rst`. One mutant of the slice's run survives that only
holds a macro's clock gate open through its test enable; it changes power
alone and cannot be seen at the ports.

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
passed; that took 54 min in release-1.3.1, most of it the two tops' sign-off.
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
