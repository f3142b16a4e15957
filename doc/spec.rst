.. -----------------------------------------------------------------------------
.. spec.rst : Khene-RQP block specification, floorplan and clocking
.. -----------------------------------------------------------------------------

=============================
Khene-RQP Block Specification
=============================

Khene-RQP places packets received by a 400G data-center NIC into host receive
queues. The NIC carries two of them, one per port. Each queue owns host pages
cut into power-of-two strides, and each packet claims whole strides from its
queue's cursor. The block is built in ASAP7 at 1.0 GHz as one top level,
``rqp_top``, which holds the spine logic, four page SRAMs and four instances of
one hardened placement slice, ``rqp_slice``. It has 28 SRAM macros and about
119,000 cells (est.).

Figures marked (est.) rest on an estimate and name the run that will replace
them. RTL freeze has not been declared.

1 Overview
==========

1.1 Levels and names
--------------------

The levels, instances, clocks and resets are named as below. The names are
used by the sign-off limits and must not change.

=================  ============================  ==============================================
Item               Name                          Value
=================  ============================  ==============================================
Top level          ``rqp_top``                   spine logic, 4 page SRAMs, 4 slice instances
Slice              ``rqp_slice``                 hardened once, placed four times
Slice instances    ``u_slice0`` to ``u_slice3``  slice index = queue[9:8]
Page SRAMs         ``u_page0`` to ``u_page3``    bank b holds the queues with queue[1:0] = b
Core clock         ``clk``                       1.000 ns in ``func``, 10 ns in ``shift``
APB clock          ``pclk``                      10 ns, asynchronous to ``clk``, top only
Resets             ``rst_n``, ``presetn``        active low, asynchronous at the top pins
Modes              ``func``, ``shift``           ``shift`` holds ``scan_en`` = 1
Sizing parameter   ``SKID_DEPTH``                3, legal 2 to 4
=================  ============================  ==============================================

1.2 Targets
-----------

The block is built to the targets below.

=============================  ===================================================
Target                         Value
=============================  ===================================================
Core clock, setup              1.0 GHz at SS, 0.63 V, 100 C, 5% OCV
Core clock, hold               SS and FF corners
Clock uncertainty              30 ps setup, 8 ps hold
APB clock                      100 MHz, asynchronous
Scan shift                     100 MHz
First write latency            12 cycles at most without contention
Ingress rate                   1,000 beats per 1,000 cycles where lines <= beats
SLVT cells                     25% of cells at most
Static IR drop                 3% per rail
Hierarchical timing            one slice netlist meets setup and hold flat in
                               all four instances
=============================  ===================================================

2 Function
==========

2.1 Queues, pages and strides
-----------------------------

The block serves 1,024 receive queues. Slice k holds the 256 queues with
queue[9:8] = k. Each queue has a context, written over APB, that gives its
stride size (64 B to 8 KB), the strides per page (1 to 1,024), a headroom of 0
to 63 bytes and an enable bit. The slice keeps a cursor for each queue with
the next free stride of the current page, the page sequence (the tag of the
current page) and the batch count (records waiting to be sent). The host
posts pages over the descriptor port. The layouts of the context, cursor, page
row and completion record are given in the Interface document, section 5.

2.2 Placing a packet
--------------------

The queue and length of a packet are taken from its start beat. The slice
computes the strides the packet claims as
n = (headroom + length + stride - 1) >> log2 stride, with a minimum of 1, so a
packet is padded to a stride boundary and the next packet of the queue starts
on a fresh stride. The first case of the table below that applies decides the
packet.

====  =====================================  ==================================================
Case  Condition                              Outcome
====  =====================================  ==================================================
a     enable = 0                             dropped (DROP_DISABLED), cursor unchanged
b     n > strides per page                   dropped (DROP_TOO_LARGE), cursor unchanged
c     no current page                        dropped (DROP_NO_PAGE), open batch sent
d     stride index + n <= strides per page   placed at the stride index, stride index += n
e     next page valid                        placed at stride 0 of the next page, stride
                                             index = n, page sequence += 1, new-page record
f     otherwise                              dropped (DROP_NO_PAGE), open batch sent
====  =====================================  ==================================================

Packets placed in case d or e count in PACKETS. In case e the strides left in
the current page are filler and are not written. A dropped packet writes
nothing to the host and leaves no record.

2.3 Page slots and tags
-----------------------

Each queue has a page row in the top with two slots and a post count. A
descriptor posts its page into slot (post count mod 2), with a tag equal to
post count mod 4, marks the slot valid and increments the post count. The
current page is the valid slot whose tag equals the cursor's page sequence. The
next page is the other slot if it is valid and its tag is the page sequence
plus one, modulo 4.

The host may post at most one page ahead of the current one. A record with the
new-page mark tells it that the previous page is retired and that its slot
takes the next post.

2.4 Host lines
--------------

The first host line of a placed packet lies at page address + (start stride <<
log2 stride). Byte j of the packet is written at byte offset headroom + j from
that line. The packet takes ceil((headroom + length) / 64) lines at consecutive
line addresses, and ``hw_be`` marks the packet bytes of each line. Headroom
bytes and filler are not written. Bytes beyond the length field are never
written. A line that would hold only such bytes is not sent, and the byte
enables of the last line stop at the length. A packet that ends short of its
length writes only the bytes it carried.

2.5 Length errors
-----------------

The end beat closes the packet. The packet has a length error when the ingress
aborted it, when its beat count differs from ceil(length / 64), or when the
bytes of its end beat differ from length - 64 x (beats - 1). A length of 0 is
always an error.

The strides of a placed packet are claimed at its start beat, long before the
error can be seen, and stay claimed. The packet still writes its record, with
the error flag set and with its new-page mark if it has one, because that mark
may be the only notice that a page is retired. It is counted in LENGTH_ERRORS
and changes neither the cursor nor the batching. A packet dropped at its start
beat is counted once, under its drop reason, whether or not its length is
right.

2.6 Completion records and batching
-----------------------------------

Each placed packet leaves one 32-bit record with its length, start stride,
new-page mark and error flag. The record is written at the end beat, into the
slot given by the batch count that the start beat found. Up to four records of
a queue are sent together as one 128-bit completion. The open batch is sent,
and the batch count returns to 0, in these cases:

* the fourth record of the batch is written,
* a record carries the new-page mark,
* a packet is dropped in case c or f while records wait (sent at the dropped
  packet's end beat),
* a FLUSH command finds records waiting.

A page retirement is therefore not held behind later packets. A completion
leaves the block only after all host writes of the packets in it have left at
``hw_*``.

2.7 Configuration and counters
------------------------------

Software reads and writes contexts, cursors, counters and commands over APB
on ``pclk``. The top checks a context write (log2 stride 6 to 13, strides per
page 1 to 1,024, reserved bits 0) and refuses a bad one before it reaches a
slice. Each access that reaches a slice travels its pipeline as a
configuration slot, in order with packets, so packets ahead of the slot use
the old context and packets behind it the new one.

A queue is initialized only while disabled. Initialization clears the page
row through the descriptor path and then the cursor and completion rows. It
completes only after all earlier host writes of that slice have left at
``hw_*``, so no write to a page of the old setup can follow it.

Each slice counts PACKETS, DROP_DISABLED, DROP_NO_PAGE, DROP_TOO_LARGE and
LENGTH_ERRORS in 32-bit counters that wrap. The ingress counts malformed beats
in INGRESS_DROPS. The register map and the slice commands are given in the
Interface document, sections 6 and 7.

2.8 Throughput
--------------

A slice takes one packet and one 64-byte beat per cycle while the lines of a
packet, ceil((headroom + length) / 64), are no more than its beats. This holds
at headroom 0 for every length, and back-to-back 64-byte packets to one queue
then run at one per cycle. When the headroom plus the bytes of the end beat
exceed 64, the packet has one line more than it has beats. The tail line then
takes a cycle of its own, and the packet runs at one line per cycle, the rate
of the single 512-bit host port. Back-to-back 64-byte packets at headroom 2 run
at one packet every two cycles. The ingress and the host port are shared by
the four slices, so the block as a whole carries at most one beat in and one
line out per cycle.

The bench's sustained workload measures 1000 x beats accepted / cycles from
the first to the last acceptance, over 64-byte packets sent back to back to one
queue across at least four pages with refills and no drop. It prints
``FIGURE ingress_permille N`` at headroom 0 (goal 1000) and
``FIGURE ingress_permille_headroom2 N`` at headroom 2 (expected 500, data
checked). A many-queue run of one slice with refills must also show no drop.

3 Units
=======

The top holds the units below, listed west to east in the order the data
meets them.

==================  ==========================================================================
Unit                Function
==================  ==========================================================================
``rqp_ingress``     registered ``in_ready``, two-entry skid, sideband decode, malformed beats
``rqp_desc``        descriptor FIFO of 4 entries, refill by read-modify-write
``rqp_page_table``  page banks interleaved by queue[1:0], entry registers, page mux, sweep
``rqp_dispatch``    spine stage broadcasting beat, sideband and page row to the slices
``rqp_merge``       lane-sliced 4:1 write merge with registered grant, completion merge
``rqp_apb``         APB slave on ``pclk``, ID and STATUS
``rqp_cdc_bridge``  toggle handshake between ``pclk`` and ``clk``, configuration slots
``rqp_reset``       synchronizers, reset state crossings, reset pipeline, ready after sweeps
==================  ==========================================================================

Each slice holds the units below.

==================  ==========================================================================
Unit                Function
==================  ==========================================================================
``rqp_slice_in``    port registers, queue-state and completion row reads
``rqp_alloc``       stride count, cursor loop with forwarding, overflow, filler, page select
``rqp_addr``        64-bit host line address and byte enables
``rqp_realign``     512-bit byte rotator by the headroom, carry between beats, tail line
``rqp_wr_skid``     write-request skid of ``SKID_DEPTH`` entries, stall to the pipeline
``rqp_cpl``         record write, batching and completion output
``rqp_cfg``         configuration slots, counters, sweep after reset
==================  ==========================================================================

SRAMs, clock gates and synchronizers appear only behind the wrappers
``rqp_ram_sp``, ``rqp_ram_1r1w``, ``rqp_clock_gate`` and ``rqp_sync``. The
stages of the 512-bit paths are clock-gated by stage, and the gates take
``scan_en`` as test enable.

4 Pipeline
==========

4.1 Stages
----------

The pipeline of a start beat without contention is given below. Cycle 0 is the
cycle in which the beat is accepted at ``in_*``. Each beat, abort or
configuration slot moves through the pipeline as one slot, and a slot in cycle
k of the table is said to be in stage k.

=====  =====  ==========================================================================================
Cycle  Level  Work
=====  =====  ==========================================================================================
0      top    start beat accepted, captured in the ingress register
1      top    spine stage toward slice queue[9:8], read of page bank queue[1:0] launched
2      top    page row through the page mux, captured with beat and sideband at the slice input registers
3      slice  queue-state read launched (completion rows too on an end beat)
4      slice  row data out, forwarding from stages 6 and 7, stride count
5      slice  cursor loop (forward, 16-bit add, overflow), realigner first half
6      slice  line address and byte enables, realigner second half, write into the skid, rows written
7      slice  slice output register ``hw_*``
8      top    merge stage of the west pair, at each lane's x position
9      top    merge stage of the east pair
10     top    east-end output register
11     top    ``hw_valid`` = 1, first write accepted with ``hw_ready`` = 1
=====  =====  ==========================================================================================

4.2 Latency bound
-----------------

The first write latency is the cycle in which the packet's first write is
accepted at ``hw_*`` less the cycle in which its start beat was accepted. It
is 11 cycles without contention, against a bound of 12. The spare cycle is
kept for one more spine stage if the page path or the write merge misses
timing after placement (section 10.4). Without contention means that
``hw_ready`` is high, no refill stall, configuration slot or tail line falls
in the packet's window, and no other slice's write is granted ahead of it.
Every bench run prints ``FIGURE first_write_latency N``, the largest latency
over its packets without contention.

The cursor loop of cycle 5 is the tightest path of the slice. It runs from the
registered cursor through the compare with the queue of the slot one ahead,
a mux, the 16-bit add and the overflow compare, back to the register. No
stage of the bound is left to split it.

4.3 Bypasses
------------

The macro models return X for a read of a row written in the same cycle, and
the page SRAM returns X after a write cycle, so the design forwards around each
such meeting. The page table has four bypasses.

* Each bank has an entry register that holds the last row read for a start
  beat, with its queue. A refill's read does not load it. A start beat whose
  queue matches the entry register of its bank takes the register and leaves
  the bank free.
* A refill write whose queue matches an entry register also writes that
  register. A queue initialization clears a matching register in the same way.
* A refill write that is still pending is forwarded to a read of the same row.
* The page mux takes the bank output only in the cycle after a start beat's
  read and the entry register in all other cycles, so a start beat held at the
  dispatch stage keeps its row while a refill uses the bank.

The slice forwards whole rows by queue. A row read in cycle 3 misses the rows
of the three slots ahead of it, and the write of the slot three ahead meets
the read in the same cycle. The rows held in stages 6 and 7 are therefore
forwarded into the read data in cycle 4, the newer one first. The row of the
slot one ahead, which reaches stage 6 as the reader enters cycle 5, closes the
cursor loop. A slot that holds in stage 4 or 5 keeps taking forwarded rows
while it waits, so a write that passes it during a hold is not lost.

Forwarding carries the context with the cursor and both records of a
completion row. A completion row write always writes all 64 bits, taking the
record it does not change from the read done for the same slot. A
configuration slot reads and writes rows through the same stages, so its
write is forwarded like that of a packet.

4.4 Stalls
----------

The pipeline stalls only in the cases below.

==========================  ==============================================================================
Cause                       Effect
==========================  ==============================================================================
Write skid filling          all slice stages freeze by clock gate, the slice's ``in_ready`` falls
Tail line                   stages up to cycle 5 hold one cycle, the slice's ``in_ready`` falls for it
Refill starved              after 8 cycles without an idle bank, dispatch stalls for 2 cycles
Configuration slot          takes one spine cycle between packets
Start beat in open packet   one ingress bubble for the abort sent to the open packet
``hw_ready`` low            merge stages stall, hand-over skids take the granted write, grant falls
Completion waiting          held at ``cpl_*`` until its writes have left ``hw_*``
Configuration response      held until the earlier writes of its slice have left ``hw_*``
Target slice not ready      ingress holds the beat, later beats wait behind it
Sweep after core reset      ``in_ready`` and ``desc_ready`` low
==========================  ==============================================================================

``SKID_DEPTH`` = 3 holds the write waiting at ``hw_*``, the write that arrives
in the cycle the top's registered grant takes to fall, and the write made in
the cycle the registered stall takes to freeze the slice. A depth of 2 costs
throughput when ``hw_ready`` toggles, and 4 costs area.

While the slice is frozen no macro read is launched and each row write is
issued once, so the read data held at the macro outputs stays valid.

5 Memories
==========

The 28 macros and their contents are listed below. Each row of a slice macro
belongs to one queue, so a read and a write can meet on one row only for one
queue, and forwarding by queue covers all such meetings.

========================  ==========  ===========================================================
Macro                     Count       Content
========================  ==========  ===========================================================
``fakeram_256x128``       4, top      bank queue[1:0], row queue[9:2], page row with two slots
(single port, no mask)                and the post count
``fakeregfile_128x64``    2 a slice   macro queue[7], row queue[6:0], context in bits [63:32]
(1R1W) queue state                    and cursor in bits [31:0]
``fakeregfile_128x64``    4 a slice   macro {queue[7], pair}, row queue[6:0], records 2 x pair
completion                            and 2 x pair + 1 in the low and high halves
========================  ==========  ===========================================================

The four records of a queue are thus two rows, read together in one cycle. A
core reset sweeps all rows of the 28 macros to zero, which disables all
queues and invalidates all page slots. The page banks take 256 cycles and the
slices 128 cycles, in parallel. The read clock-to-output of the macros is
218 ps in the typical view only, so paths from a macro are timed with a 10%
derate and stay estimates until a characterized model exists.

6 Clocks, modes and resets
==========================

6.1 Clocks and modes
--------------------

``clk`` clocks the whole core, both levels. ``pclk`` clocks only the APB slave
and the ``pclk`` half of the bridge at the west end of the spine. The two
clocks are asynchronous. The only crossings are the bridge's toggle handshake
and the reset state crossings. The toggles and reset states pass through
``rqp_sync``, and the bridge's data are held stable by the sender until the
toggle has crossed. All crossing paths are bounded by a maximum delay of
1.0 ns, so that the data settle within one core period of the toggle.

The ``shift`` mode holds ``scan_en`` = 1 by case analysis and runs ``clk`` at
10 ns. The block has 12 scan chains. Each slice has two, the top has three on
``clk`` and one on ``pclk``. The chains are stitched after placement, and the
RTL ties ``scan_out`` to 0.

6.2 Reset structure
-------------------

No flip-flop has an asynchronous reset, because no ASAP7 scan flop has one.
Control registers take a synchronous reset and datapath registers take none.
``rst_n`` enters a two-stage synchronizer on ``clk`` at the top, and the
synchronized core reset is pipelined through two more registers to the
synchronous ``rst_n`` of each slice. ``presetn`` enters a two-stage
synchronizer on ``pclk``. The reset state of each domain is synchronized into
the other. A reset of either domain clears both halves of the APB bridge, so
no handshake is left half done. The one exception is the core half's flag
for an outstanding slice command, which only the core reset clears.

6.3 Core reset alone
--------------------

While ``rst_n`` is low all ``clk`` state returns to reset. Packets, host
writes and completions in flight are lost, and ``hw_valid`` and ``cpl_valid``
fall even if a transfer was waiting. ``in_ready`` and ``desc_ready`` are low
from the first cycle of the reset. After the release the page banks and the
slices sweep their macros, and ``in_ready`` and ``desc_ready`` stay low until
every sweep has ended. The top takes a slice's ``in_ready`` = 1 as the end of
its sweep. Both rise within 300 ``clk`` cycles of the release, which covers
the synchronizer and reset pipeline (5 cycles) and the 256-row bank sweep.

An APB access to core state during the reset or the sweep ends with
``apb_slverr``, as does an access that was waiting for the core when the reset
began. ID and STATUS answer normally, and STATUS shows when the core is ready
again. The ``pclk`` registers keep their state.

6.4 APB reset alone
-------------------

While ``presetn`` is low the ``pclk`` state returns to reset and ``apb_ready``
stays 0, so no access is taken. The bridge is cleared in both domains. Core
state is untouched and traffic goes on. If a slice command was outstanding,
its effect on the core stands, its response is discarded when it returns, and
no new command is sent to the slices before then. The next access to core
state therefore waits for that response.

6.5 Minimum reset length
------------------------

Each reset must be held low for at least 100 ns (10 ``pclk`` cycles, 100
``clk`` cycles) with both clocks running. Either reset can be asserted alone
at any time. The length covers the longest serial chain that a reset must
clear, counted below with one extra cycle for each asynchronous edge.

=========================================================  =====  ======  =======
Step                                                       Clock  Cycles  Time
=========================================================  =====  ======  =======
``rst_n`` two-stage synchronizer                           clk    3       3 ns
Reset pipeline to the slice ``rst_n`` ports                clk    2       2 ns
Slice synchronous reset taken                              clk    1       1 ns
Core reset state into ``pclk``, two stages                 pclk   3       30 ns
``pclk`` half of the bridge cleared                        pclk   1       10 ns
Toggle in flight, request into ``clk`` and acknowledge     both   3 + 3   33 ns
into ``pclk``, lands while both halves are cleared
Total for ``rst_n``                                                       79 ns
``presetn`` two-stage synchronizer                         pclk   3       30 ns
APB reset state into ``clk``, two stages                   clk    3       3 ns
Core half of the bridge cleared                            clk    1       1 ns
Toggle in flight, as above                                 both   3 + 3   33 ns
Total for ``presetn``                                                     67 ns
=========================================================  =====  ======  =======

The 100 ns minimum leaves two ``pclk`` cycles over the longer chain.

7 Floorplan
===========

7.1 Die
-------

The die is a 2x2 of slices around a horizontal spine that holds the top logic
and the page SRAMs. The north slices are placed R0 and the south slices MX, so
one layout serves all four and all slice pins face the spine. The regions
are placed as below (est., to be replaced by the first floorplan of the top).

==============  ============  ==============  ===========
Region          Origin (um)   Size (um)       Orientation
==============  ============  ==============  ===========
``u_slice2``    0, 0          149 x 74.5      MX
``u_slice3``    157, 0        149 x 74.5      MX
Spine           0, 74.5       306 x 112
``u_slice0``    0, 186.5      149 x 74.5      R0
``u_slice1``    157, 186.5    149 x 74.5      R0
Die             0, 0          306 x 261
==============  ============  ==============  ===========

The channel between the west and east slices is 8 um. The die width is two
slices and the channel (2 x 149 + 8 = 306 um). The die height is two slices
and the spine (2 x 74.5 + 112 = 261 um), where the spine height is set by the
west-east bisection of section 10.3.

7.2 Slice
---------

All slice pins lie on the long edge that faces the spine, the south edge in
the slice's own frame. The 64 byte lanes run west to east, lanes 0 to 31 west
of the middle and 32 to 63 east of it. Each lane holds its ``in_data``,
``hw_data`` and ``hw_be`` pins side by side (17 pins) at a pitch of 1.6 um
(est.). The control group (clock, reset, sideband, page row, address,
completion, configuration and scan) takes the middle 46.6 um (est.). The pin
order is identical in all four instances, because the spine's repeaters and
write merge run lane by lane.

The logic band lies along the pin edge, with the realigner and output
registers next to the pins. The six macros stand in a row behind the control
group, with their far edges 1 um from the back edge of the slice. They form
three pairs, MY on the west and R0 on the east of each pair, so that the pin
edges of a pair face a shared channel of 5 um (est.). The queue-state pair is
in the middle, next to the cursor loop, with one completion pair on either
side. In the MX instances the macros appear as R180 and MX.

Macros in both levels may only be placed R0, MX, MY or R180, because
ASAP7 fixes the direction of fins and gates. Each macro has a placement
keep-out of 1 um (est.). The figures marked (est.) in this section are to be
replaced by the first floorplan of the slice.

7.3 Spine and page SRAMs
------------------------

The west end of the spine holds the ingress, descriptor, APB and reset logic,
and takes the ingress, descriptor, APB, clock, reset and scan ports. The east
end holds the output registers and completion ordering, and drives the host
write and completion ports. The broadcast to the slices and the write merge
run along the spine in bands next to the slice edges, each lane at its x
position.

The four page SRAMs (16.72 x 84.0 um) stand upright in one column in the
middle of the spine, centred on the die. They form two pairs whose pin edges
face a 10 um channel, which holds each bank's address, write data and entry
registers. The page mux and dispatch registers sit in a 10 um gap between the
pairs at the die centre. The positions below are estimates (est., to be
replaced by the first floorplan of the top).

=============  ====  ================  ===============  ===========  ========
Instance       Bank  x (um)            y (um)           Orientation  Pin edge
=============  ====  ================  ===============  ===========  ========
``u_page0``    0     104.56 to 121.28  88.5 to 172.5    MY           east
``u_page1``    1     131.28 to 148.00  88.5 to 172.5    R0           west
``u_page2``    2     158.00 to 174.72  88.5 to 172.5    MY           east
``u_page3``    3     184.72 to 201.44  88.5 to 172.5    R0           west
=============  ====  ================  ===============  ===========  ========

A strip of 14 um above and below the column carries west-east wires on M2, M4
and M6 and holds the merge and broadcast cells of the lanes that lie over the
column. The longest page path runs from bank 3 through the page mux to the
control group of a west slice, about 160 um (est., to be replaced by the
first placement of the top).

7.4 Routing layers
------------------

The slices route signals on M1 to M6 and bring their supply out on M7. The top
routes signals on M1 to M7 and uses M8 and M9 for power. M2, M4 and M6 run
horizontally at pitches of 36, 48 and 64 nm, and 6 of the 7 M2 tracks of each
270 nm cell row are free for signals. M3, M5 and M7 run vertically at 36, 48
and 64 nm. The SRAM abstracts block M1 to M4 over their whole outline and leave
M5 to M7 free.

8 Power grid
============

Each slice has M1 and M2 rails along its cell rows, M5 and M6 straps, and M7
straps as its supply pins. The spine has the same rails and M5 straps, with
M6 straps in VDD and VSS pairs 0.288 um wide every 10.8 um (est., to be
confirmed by the static IR-drop run of the top), across its whole width and
over the SRAMs. The M4 supply pins of each macro are reached
by M5 straps over it.

The top adds M8 and M9 over the whole die, dropping onto the M7 supply pins of
the slices and the spine's M7. The die is fed along the M9 straps under the
chip's bumps, at a pitch of 45 um or less for each rail. A single feed point
would cost about 5.5% at the expected power density, so feeding along the
straps is required to meet the top's share of section 10.5.

9 Clock tree
============

``clk`` enters at the west end of the spine and runs to a root at the die
centre. From there an H-tree branches to the four slice clock pins in the
middle of each control group and to the spine's register groups. The top's
tree is balanced to the slice clock pins plus the slice's internal insertion
delay, so that the port registers on both sides of each slice boundary see
the same clock. Each 512-bit stage has a clock gate. ``pclk`` has a
small tree at the west end only.

10 Budgets
==========

10.1 Area
---------

The area budget is derived below. The cell areas are estimates to be replaced
by the first synthesis of each level.

===========================  ==============  ==================================================
Item                         Figure          Basis
===========================  ==============  ==================================================
Slice cell area              4,200 um2 est.  6,000 scan flops at 0.36 um2, 20,000 gates at
                                             0.10 um2
Slice macro area             1,685 um2       6 x 8.36 x 33.6 um
Slice outline                149 x 74.5 um   (4,200 + 1,685) / 0.53 = 11,100 um2 at 2:1
Slice utilization            53% est.        cells, taps and macros over core at floorplan
Top cell area                2,800 um2 est.  5,000 flops at 0.36 um2, 10,000 gates at 0.10 um2
Page SRAM area               5,618 um2       4 x 16.72 x 84.0 um
Spine                        306 x 112 um    height from the bisection of section 10.3
Spine utilization            25% est.        (2,800 + 5,618) / 34,272 um2
Die                          306 x 261 um    79,866 um2
===========================  ==============  ==================================================

The spine is sized by its wires and not by its cells.

10.2 Pins
---------

The pin counts and the capacity of each edge are given below. A slice edge
takes pins on M3 and M5, a spine end on M4 and M6, at the track spacing of
section 7.4.

=====================  ======  =======  ========  ==========  =====
Edge                   Pins    Length   Pins/um   Capacity    Use
=====================  ======  =======  ========  ==========  =====
Slice, spine edge      1,576   149 um   10.6      2,931       54%
Spine, west end        822     112 um   7.3       2,041       40%
Spine, east end        785     112 um   7.0       2,041       38%
=====================  ======  =======  ========  ==========  =====

A slice has 706 ingress pins with the page row, 642 host write, 143
completion, 78 configuration and 7 clock, reset and scan pins, of which 1,088
lie in the lanes. The west end carries 578 ingress, 130 descriptor, 87 APB and
27 clock, reset and scan pins, and the east end 642 host write and 143
completion pins.

10.3 Bisections
---------------

About 1,550 wires (est.) cross the spine west to east at the SRAM column: the
broadcast of beat, sideband and page row to the east pair (676), the merged
writes of the west pair (641), and completions, configuration and control
(about 230). Over an SRAM only M6 crosses, because the abstract blocks M1 to
M4. M2, M4 and M6 all cross in the strips above and below. The wires must fit
in 60% of the tracks, which leaves room for pin access and detours. The count
for a spine height of 112 um is given below.

=======================================  ==========  ======
Layers at the SRAM column                Height      Tracks
=======================================  ==========  ======
M6 over the full height                  112 um      1,750
M6 straps, 20 at 6 tracks each                       -120
M4 in the two strips                     28 um       583
M2 in the two strips                     28 um       618
Total                                                2,831
At 60%                                               1,698
=======================================  ==========  ======

A height of 108 um gives 1,557 tracks at 60%, with no margin, and 112 um
gives 1,698, about 10% over the need. Without M2 the column would offer only
1,328, so the strips hold no cells beyond those of the lanes over the column.
The figure is to be replaced by the global route overflow of the first
placement of the top.

The realigner's log shifter sends 2 x (32 + 16 + 8 + 4 + 2 + 1) x 8 = 1,008
wires (est.) across the middle of the slice's logic band. The band is about
39 um deep and offers about 2,290 horizontal tracks on M2, M4 and M6, so the
shifter takes 44% of them. This is to be replaced by the global route of the
first slice placement.

10.4 Port budgets
-----------------

The top ports are constrained as below. The reverse signal of a valid/ready
pair takes the budget of its interface.

===========  ================================================  =========  ===============
Interface    Ports                                             Edge       External delay
===========  ================================================  =========  ===============
Ingress      ``in_*``                                          west       450 ps
Descriptor   ``desc_*``                                        west       550 ps
APB          ``apb_*``                                         west       4 ns
Host write   ``hw_*``                                          east       500 ps
Completion   ``cpl_*``                                         east       400 ps
Scan         ``scan_*``                                        west       40% of 10 ns
===========  ================================================  =========  ===============

The slice ports are budgeted 60% of the period to the top and 40% to the
slice. One slice constraint set serves all four instances, with a 600 ps
external delay on each signal port. It is rebudgeted once from flat timing
with extracted parasitics across both levels, and the first and rebudgeted
figures are handed over together.

The page path sets the top's share at the slice input. The macro's 218 ps
read becomes 240 ps with the derate, and 30 ps goes to uncertainty, which
leaves about 330 ps (est.) for the page mux and about 160 um of repeated wire.
If it does not fit, the spare cycle of section 4.2 takes a register stage on
the page path. The grant to the slices is registered because ``hw_ready``
taken straight to the west slices costs about 650 ps (est.) against the
600 ps share. Both estimates are to be replaced by flat timing of the first
placement of the top.

10.5 IR drop
------------

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. A slice gets 0.5% and the top 2.5%. A split of 1% and 2%
fails, because at about 3.3 W/mm2 the top's drop with feed points along the M9
straps is about 2.7% (est.). The 2.5% share and a feed pitch of 45 um or less
for each rail cover it, and the larger die brings the density down to about
2.6 W/mm2 over the die and 3.6 W/mm2 in a slice (est.). The figures are to be
replaced by the static IR-drop runs of both levels, with 3 mW for each
``fakeregfile_128x64`` and 5 mW for each ``fakeram_256x128``.

10.6 Cells, threshold voltage and power
---------------------------------------

The remaining budgets are given below.

=====================  ===================  ===========================================
Budget                 Figure               Basis
=====================  ===================  ===========================================
Cells, slice           26,000 est.          set mostly by ``SKID_DEPTH``
Cells, top             15,000 est.          about 3,000 of them in the merge skids
Cells, total           119,000 est.         4 x 26,000 + 15,000
Cell ceiling           twice the plan       52,000 a slice, 30,000 the top
SLVT share             25% at most          at each level, RVT and LVT for the rest
Power, slice           40 mW est.           18 mW of macros and 22 mW of logic
Power, top             50 mW est.           20 mW of macros and 30 mW of logic
=====================  ===================  ===========================================

The cell counts are to be replaced by the first synthesis of each level, and
the power by the sustained workload's activity on the routed design.
