# Khene-RQP

Khene-RQP is the striding receive-queue placement engine of a 400G
data-center NIC. Packets arrive from steering on a 512-bit stream, and each
one claims whole power-of-two strides from the cursor of its receive queue in
host pages that software posts ahead. The engine writes the packet's bytes to
the host at its queue's headroom and batches four 32-bit completion records
per queue. It is built in ASAP7 at 1.0 GHz as one top level, `rqp_top`, with
four page SRAMs and four copies of one hardened slice, `rqp_slice`, that each
own 256 of the 1,024 queues in six register files.

![Routed top](runs/rebudget-1-small.png)

The routed `rqp_top` (320.22 x 268.11 um) is shown above, from run
rebudget-1: the four slices (north R0, south MX) around the spine, whose
page SRAMs stand upright side by side in its middle.

## Status

The design is **not signed off**. The slice ports were rebudgeted from flat
timing of the routed design, and both levels were rebuilt on the new
budgets with the slice's outline and pins frozen (runs/rebudget-1.rst). In
the third whole sign-off run (runs/signoff-3.rst) the slice gave **SIGNOFF
PASS**, also under the release bars, and the top **SIGNOFF OPEN**: 28 checks
passed, and drc failed on two M4 rules (2,624 markers) that the sign-off
command itself causes. At the top it draws the LEF pins of the top's own
black boxes but not of the register files inside the slices' layout, so the
slices' via landings onto those macros' supply bars stand alone. The same
shapes pass at the slice level, and a second draw of the decks showed only
these two rules. The rows stand in `signoff/pending` with a reason that
starts with 'tool:', and the own check `check-nested-drc` stands in: every
marker lies within a register file. Every own check passes. Release 1.0 has
not been made. The RTL is frozen at commit 5a2df4f, and the design review's
findings are in `doc/design_review.rst`.

The targets of the specification against the measured results are listed
below. Each figure names the run that made it (records in `runs/`); the
figures of signoff-3 come from commit 04d5ab8. Figures on paths through the
register files and page SRAMs rest on their typical-only views and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | slice +24.8 ps, top +58.4 ps (sign-off) | signoff-3 |
| Hold at FF | >= 0 | slice +13.7 ps, top +8.3 ps (sign-off); flat +7.8 ps in the top | signoff-3 |
| One slice netlist closing flat timing in all four places | met | met at SS and FF in both modes on sign-off parasitics (own check `check-flat-timing`): setup +24.7 ps inside each slice and +108.5 ps or more across its pins, hold +13.8 ps and +31.9 ps | signoff-3 |
| Slice port budgets rebudgeted from flat timing | met by the slice | slice meets the rebudgeted set in both modes at SS and FF (sign-off) | signoff-3 |
| Clock skew over the registers | none set (flow bound 25 ps) | slice 20.3 ps, top 21.5 ps at SS (own check `check-clock`) | signoff-3 |
| First write latency, no contention | <= 12 cycles | 11 (isolated packets 10) | bench, all runs |
| Ingress rate, 64-byte packets, headroom 0 | 1000 permille | 1000 | bench, `+test=workload` |
| Ingress rate at headroom 2 (host-port bound) | 500 permille | 511 over the window, 500 in steady state | bench, `+test=workload` |
| SLVT share | <= 25% of cells | 0% at both levels | own check `check-slvt` |
| Static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.46%, top 2.22%, sum 2.64% on VSS (estimates, typical-only macro views) | signoff-3 |
| Cells per slice | 22,000 planned, 1.5 times at most | 22,404 synthesized (SKID_DEPTH 4), 27,610 routed | rebudget-1 |
| Cells at the top | 27,500 planned, 1.5 times at most | 27,470 synthesized, 43,217 routed | rebudget-1 |
| Die area | 12,178 um2 slice, 85,855 um2 top | 12,177 um2 and 85,854 um2 (goals met) | signoff-3 |
| Mutants caught | 26 of 30, 14 of 20 | top 29 and 19, slice 29 and 20 (the three survivors are not observable at the ports) | signoff-3 |
| Coverage | 90% lines and branches | top 99.8% and 99.8%, slice 100% and 100% | signoff-3 |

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
flat-top` and `make views-top` the top's. `make flat-top` times the top with
its four slices flat in both modes and writes each slice pin's figures, and
`make slice-budget BUDGET_SOURCE=RUN` writes the slice's port budgets from
them (`flow/slice_budget.py`, committed with the run they come from). `make
handoff` gathers in `build/handoff` both levels' GDS, routed database, LEF,
Liberty and SPEF by corner, netlist, SDC by mode and pin order, the slice's
source constraints with the first and rebudgeted port budgets, and the port
figures with the flat slack of each instance. `make report-cell-kinds` breaks
down the cells that layout adds. `make bench` and `make bench-4state` run the testbench,
`make own-checks` the project's own checks and `make model` the protocol
models (outside CI; they need the Debian package rumur). A stage is redone
when the content of a committed file that it reads changes, not its date.

The own checks are a four-state reset run, cell counts against the plan, the
SLVT share, scan flushes through every chain of both levels, utilization,
skew and insertion delay, the summed IR drop of both levels, flat timing of
the top with all four slices, the placement of the top's drc markers and the
pin order of both levels. Each one is seen to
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
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records |
| `tools/` | everything that names the implementation tools |
| `tests/cases/` | inputs that the own checks must fail |
