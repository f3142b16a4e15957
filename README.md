# Khene-RQP

Khene-RQP is the striding receive-queue placement engine of a 400G
data-center NIC. Packets arrive from steering on a 512-bit stream, and each
one claims whole power-of-two strides from the cursor of its receive queue in
host pages that software posts ahead. The engine writes the packet's bytes to
the host at its queue's headroom and batches four 32-bit completion records
per queue. It is built in ASAP7 at 1.0 GHz as one top level, `rqp_top`, with
four page SRAMs and four copies of one hardened slice, `rqp_slice`, that each
own 256 of the 1,024 queues in six register files.

![Routed top](runs/top-route-3-small.png)

The routed `rqp_top` (320.22 x 268.11 um) is shown above, from run
top-route-3: the four slices (north R0, south MX) around the spine, whose
page SRAMs stand upright side by side in its middle.

## Status

The design is **not signed off**. Both levels are routed and streamed to GDS
with no router marker. In the second whole sign-off run (runs/signoff-2.rst)
the slice gave **SIGNOFF PASS** and the top **SIGNOFF OPEN**: 28 checks
passed, and drc failed on two M4 rules (2,624 markers) that the sign-off
command itself causes. At the top it draws the LEF pins of the top's own
black boxes but not of the register files inside the slices' layout, so the
slices' via landings onto those macros' supply bars stand alone. The same
shapes pass at the slice level. These rows stand in `signoff/pending` with a
reason that starts with 'tool:', and the own check `check-nested-drc` stands
in: it shows that every marker of the two rules lies within a register file.
The top's cell count is over twice its plan and is listed too. The RTL is
frozen at commit 5a2df4f (die 320.22 x 268.11 um, slice 156.06 x 78.03 um),
and the open findings of the design review are in `doc/design_review.rst`.

The targets of the specification against the measured results are listed
below. Each figure names the run that made it (records in `runs/`). Figures on paths through the register files and
page SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock skew over the registers | none set (flow bound 25 ps) | slice 18.3 ps, top 19.3 ps at SS (own check `check-clock`) | signoff-2 |
| Core clock, setup at SS with 5% OCV | 1.0 GHz | slice +16.0 ps, top +66.6 ps (sign-off); +60.0 ps flat inside the slices, +73.9 ps in the top | signoff-2 |
| Hold at FF | >= 0 | slice +12.9 ps, top +12.2 ps (sign-off); +5.2 ps flat in the top, +13.0 ps inside the slices | signoff-2 |
| One slice netlist closing flat timing in all four places | met | met at SS and FF in both modes (own check `check-flat-timing`) | signoff-2 |
| First write latency, no contention | <= 12 cycles | 11 (isolated packets 10) | bench, all runs |
| Ingress rate, 64-byte packets, headroom 0 | 1000 permille | 1000 | bench, `+test=workload` |
| Ingress rate at headroom 2 (host-port bound) | 500 permille | 511 over the window, 500 in steady state | bench, `+test=workload` |
| SLVT share | <= 25% of cells | 0% at both levels | own check `check-slvt` |
| Static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.41%, top 2.23%, sum 2.64% on VSS (estimates, typical-only macro views) | signoff-2 |
| Cells per slice | 26,000 planned | 22,308 synthesized (SKID_DEPTH 4), 28,238 routed | signoff-2 |
| Cells at the top | 15,000 planned | 27,470 synthesized, 42,048 routed (over twice the plan, listed) | signoff-2 |
| Mutants caught | 26 of 30, 14 of 20 | top 29 and 19, slice 29 and 20 (the three survivors are not observable at the ports) | mutants-1 |
| Coverage | 90% lines and branches | top 99.8% and 99.8%, slice 100% and 100% | signoff-2 |

## Building

The one test command, which CI runs through `.ci/run`, is

    make ci

It synthesizes and places the slice through the floorplan check and the
equivalence proof of the placed netlist, runs the early sign-off on the placed
slice and on the top's netlist, and runs the testbench, coverage and mutants
at both levels. `make signoff` builds both levels to GDS and runs the sign-off
command on the slice and the top, builds the hand-off set and then runs the
own checks, outside CI (about two hours, most of it the top's drc).
`make place`, `make route`, `make gds` and `make views-slice` build the
slice's stages, `make place-top`, `make route-top`, `make gds-top`, `make
flat-top` and `make views-top` the top's, and `make handoff` gathers both
levels' GDS, LEF, Liberty and SPEF by corner, netlist and SDC by mode in
`build/handoff`. `make bench` and `make bench-4state` run the testbench,
`make own-checks` the project's own checks and `make model` the protocol
models (outside CI; they need the Debian package rumur). A stage is redone
when the content of a committed file that it reads changes, not its date.

The own checks are a four-state reset run, cell counts, the SLVT share, scan
flushes through every chain of both levels, utilization, skew and insertion
delay, the summed IR drop of both levels, flat timing of the top with all
four slices, and the placement of the top's drc markers. Each one is seen to
fail on a bad input in `tests/cases/` or made from the netlist at run time.
The last one stands in for the sign-off command at the top's drc, where the
command leaves out the LEF pins of the register files inside the slices.

The project needs the machine's EDA tools and the installed `signoff`
command, which is the project's sign-off and is configured in `signoff/`.
The implementation tools, their versions and which step each runs are listed
in `tools/README.rst`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/`, `model/` | testbench, macro and cell simulation models, reference model, protocol models |
| `constraints/` | constraints of each level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | run table and records |
| `tools/` | everything that names the implementation tools |
| `tests/cases/` | inputs that the own checks must fail |
