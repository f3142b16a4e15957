# Khene-RQP

Khene-RQP is the striding receive-queue placement engine of a 400G
data-center NIC. Packets arrive from steering on a 512-bit stream, and each
one claims whole power-of-two strides from the cursor of its receive queue in
host pages that software posts ahead. The engine writes the packet's bytes to
the host at its queue's headroom and batches four 32-bit completion records
per queue. It is built in ASAP7 at 1.0 GHz as one top level, `rqp_top`, with
four page SRAMs and four copies of one hardened slice, `rqp_slice`, that each
own 256 of the 1,024 queues in six register files.

![Routed top](runs/top-route-2-small.png)

The routed `rqp_top` (320.22 x 268.11 um) is shown above, from run
top-route-2: the four slices (north R0, south MX) around the spine, whose
page SRAMs stand upright in one column.

## Status

The design is **not signed off**. Both levels are routed and streamed to GDS
with no router marker. In the first whole sign-off run (runs/signoff-1.rst)
the slice gave **SIGNOFF PASS**, and the top passed 27 checks and failed two:
structure (port bits that the interface leaves constant or unread, since
listed with their reasons) and drc (two M4 rules in the top cell, 2,624
markers, cause not yet read). The top's cell count is over twice its plan.
These misses stand in `signoff/pending`. The RTL is frozen at commit 5a2df4f
(die 320.22 x 268.11 um, slice 156.06 x 78.03 um), and the open findings of
the design review are in `doc/design_review.rst`.

The targets of the specification against the measured results are listed
below. Each figure names the run that made it (records in `runs/`), all at
commit c68d965 or earlier. Figures on paths through the register files and
page SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | slice +16.0 ps, top +49.7 ps (sign-off); +54.7 ps flat at the worst slice | signoff-1, top-route-2 |
| Hold at FF | >= 0 | slice +12.9 ps, top +6.3 ps (sign-off); +2.9 ps flat | signoff-1, top-route-2 |
| One slice netlist closing flat timing in all four places | met | met at SS and FF in the top's own flat run; not yet rebudgeted | top-route-2 |
| First write latency, no contention | <= 12 cycles | 11 (isolated packets 10) | bench, all runs |
| Ingress rate, 64-byte packets, headroom 0 | 1000 permille | 1000 | bench, `+test=workload` |
| Ingress rate at headroom 2 (host-port bound) | 500 permille | 511 over the window, 500 in steady state | bench, `+test=workload` |
| SLVT share | <= 25% of cells | 0% at both levels | own check `check-slvt` |
| Static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.41%, top 2.23%, sum 2.64% (estimates, typical-only macro views) | signoff-1 |
| Cells per slice | 26,000 planned | 22,314 synthesized (SKID_DEPTH 4); about 28,000 routed | slice-signoff-1 |
| Cells at the top | 15,000 planned | about 27,500 synthesized, 44,012 routed (over the plan, listed) | synth-1, top-route-2 |
| Mutants caught | 26 of 30, 14 of 20 | top 28 and 19, slice 28 and 20 | sign-off mutants group, commit 9dfa28d |
| Coverage | 90% lines and branches | top 99.8% and 99.8%, slice 100% and 100% | sign-off coverage group, commit 9dfa28d |

## Building

The one test command, which CI runs through `.ci/run`, is

    make ci

It synthesizes and places the slice through the floorplan check and the
equivalence proof of the placed netlist, runs the early sign-off on the placed
slice and on the top's netlist, and runs the testbench, coverage and mutants
at both levels. `make signoff` builds both levels to GDS and runs the sign-off
command on the slice and the top and then the own checks, outside CI.
`make place`, `make route`, `make gds` and `make views-slice` build the
slice's stages, `make place-top`, `make route-top`, `make gds-top` and `make
flat-top` the top's, `make bench` and `make bench-4state` run the testbench,
`make own-checks` the project's own checks and `make model` the protocol
models (outside CI; they need the Debian package rumur).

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
