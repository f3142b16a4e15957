.. -----------------------------------------------------------------------------
.. completion-1.rst : slot order and the completion rate, causes and fix
.. -----------------------------------------------------------------------------

==================================================================
completion-1: slot order behind held beats, one completion a cycle
==================================================================

Two faults of the RTL of release 1.3.1 were shown by new bench cases. A
configuration slot could overtake packets that the ingress had accepted
before its APB access, and a slice that made completions in consecutive
cycles froze with ``cpl_ready`` high. This record gives the failing cases,
the causes, the layout trials that decided the mend and its bounds. The
mend is commit d72c14c.

1. Failing cases
================

The new bench checks (commit 8fad20a) were run in Verilator on the RTL of
release 1.3.1 and on the mended RTL. The results are given below.

=================================  ===============================  ================
Check                              Release 1.3.1 RTL                Mended RTL
=================================  ===============================  ================
CURSOR read behind held packets    0x00004009, a later cursor       held value, pass
CONTEXT write behind held packets  hw_be 0x7FFFFE00 (new headroom)  0x0FFFFFC0, pass
FLUSH behind held packets          2 of 3 waiting records           3 records, pass
Many queues, random 64             986 per mille                    1000
Many queues in turn, 4             948                              1000
Many queues in turn, 16            920                              1000
``first_write_latency``, workload  14 cycles                        10
``first_write_latency``, review    13                               10
Runs failing of the nine           directed, workload, review       none
=================================  ===============================  ================

The latency figures are those of the new probe, which leaves out only the
contention cases of Block Specification, section 4.2. The old probe read 11
on release 1.3.1.

2. Causes
=========

The dispatch stage gave a configuration request the spine in the first
cycle in which the spine was free and no packet open (``load_cfg``), ahead
of the beats waiting in the ingress register and skid. Those beats had been
accepted before the request reached the core, and so before its APB access.

In the slice, a completion stays in the completion queue for three cycles
at least: the cycle in which its count of writes ahead is loaded, a cycle in
which that count still holds its own write, and the pop. The stall was
``(count + creatable) >= 4``, which counts a completion that may be made in
the cycle but not one that leaves in it, so four completions made in four
consecutive cycles froze the slice for a cycle.

At the top, each completion was tagged with every write of its slice still
in the merge, about four at full rate, and waited about five cycles in a
four-entry hold. At one completion per cycle the hold filled, its registered
``cpl_ready`` fell, and the slice's queue filled behind it. Up to three of
those writes cannot be the completion's own: a slice presents a completion
three cycles after the last write of its packets was handed over at the
earliest.

3. Trials
=========

The slot order and the slice's stall have one mend each. The top's hold was
tried three ways before the tag was narrowed. Each trial was built from the
same slice through the routed and ECO'd top on this machine. Slack is the
flow's own estimate at SS (sign-off was not run on the trials).

===========================  ======  ===========  ============================  ======  =====
Top                          Placed  Spine cells  Route                         Routed  ECO'd
===========================  ======  ===========  ============================  ======  =====
Release 1.3.1 RTL            34,800  6,108.8 um2  clean                         +1.2    +16.8
Eight entries a hold         39,816  7,263.1 um2  global route failed           --      --
Six entries                  37,786  6,710.7 um2  clean                         -118.7  +10.0
Six, eligibility registered  38,444  6,708.2 um2  17,582 violations, 54 faults  -44.4   --
Four entries, narrowed tag   35,285  6,086.6 um2  clean                         +3.6    +9.0
===========================  ======  ===========  ============================  ======  =====

Eight entries added 2,495 synthesized cells (29,824 against 27,329) and
1,172 registers. Global route stopped with congestion (GRT-0116): 2,715 nets
had to cross the line at x = 165.3 um against 1,957 tracks. With six entries
the worst routed path ran from a hold's tag register through the tag
compare, the completion arbiter and the 141-bit completion mux into
``u_merge.cpl_data``. Registering the eligibility moved that compare off the
path, but the placement then spread the holds' cells from x = 130 to 260 um
(220 to 264 um with four entries), into the page SRAM column. Detailed
routing ended with 17,582 violations, 12,043 of them on M6, and the nets of
the holds made up 457 of the terms of the M6 shorts.

In a bench of five entries the phases in turn read 973 per mille over 16
queues (and 964 and 959 over 32 and 64 queues, phases run only in that
scratch bench). Six entries read 1000 with up to five held.

4. Mend and bounds
==================

The slot now waits for the beats that the ingress held in the request's
first cycle, counted from the ingress occupancy and its pops. The slice
freezes on the count of the next cycle, with the completion made and the
completion leaving both counted. At the top a completion's tag leaves out
the writes handed over in its own cycle and the two before it, and the
holds keep four entries.

The bound of the tag was checked both ways in scratch copies of the RTL.
Leaving out one more cycle of writes made six of the nine sign-off runs
fail on completions presented before their writes had left. An assertion
that the tag never falls below zero held over all nine runs. Counters in
the same copies read at most two completions in a top hold and three in a
slice's queue over the workload. On the mended RTL all nine sign-off runs
pass in Verilator and in the four-state simulator, and the four-state reset
run passes.

5. Not checked
==============

The trial databases and their pictures were not kept, and sign-off was not
run on them. The phases over 32 and 64 queues in turn ran only in a scratch
bench. The layout and sign-off figures of the mended design are in
runs/release-1.4.rst.
