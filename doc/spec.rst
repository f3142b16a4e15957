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
one hardened placement slice, ``rqp_slice``. It has 28 SRAM macros and
about 154,000 cells as routed, without taps and fill (section 10.6).

Measured figures name the run record that holds them (runs/NAME.rst). Figures
marked (est.) rest on an estimate or on the typical-only timing views of the
SRAMs and register files. The RTL is frozen at commit 5a2df4f: from there on
every RTL change needs a reason from a report, a review or a failing test.
At freeze the die measures 320.22 x 268.11 um and the slice 156.06 x
78.03 um (runs/top-route-2.rst, runs/slice-signoff-1.rst).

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
Modes              ``func``, ``shift``           ``scan_en`` = 0 in ``func``, 1 in ``shift``
Sizing parameter   ``SKID_DEPTH``                4, legal 2 to 4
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
n = (headroom + length + stride - 1) >> log2 stride, with a length of 0 taken
as 1 byte, so a packet is padded to a stride boundary and the next packet of
the queue starts on a fresh stride. The first case of the table below that applies decides the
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
post count mod 4, marks the slot valid and increments the post count. Posts
alternate between the slots, so the current page is always slot page
sequence[0], taken when it is valid and its tag equals the page sequence. The
next page is the other slot if it is valid and its tag is the page sequence
plus one, modulo 4.

The host may post at most one page ahead of the current one. A record with the
new-page mark tells it that the previous page is retired and that its slot
takes the next post.

2.4 Host lines
--------------

The first host line of a placed packet lies at page address + (start stride <<
log2 stride). Byte j of the packet is written at byte offset headroom + j from
that line. The bytes that count are those the packet carried, up to its length
field (E bytes). The packet takes ceil((headroom + E) / 64) lines at
consecutive line addresses, and none when E is 0, and ``hw_be`` marks exactly
those bytes in each line. Headroom bytes, filler and bytes beyond the length
field are never written. A packet that ends short of its length therefore
writes only the bytes it carried. An abort closes the packet without bytes of
its own, so its line carries only the bytes left over from the previous beat
within the length.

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
completes only after all earlier host writes and completions of that slice
have left at ``hw_*`` and ``cpl_*``, so no write to a page of the old setup and
no record naming one can follow it.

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
takes a cycle of its own, for which the whole slice pipeline holds and the
slice's ``in_ready`` falls for one cycle. The hold is taken whenever the lines
counted in section 2.4 outnumber the beats, and a dropped packet is counted in
the same way although none of its lines is sent. The packet runs at one line per cycle, the rate of the
single 512-bit host port. Back-to-back 64-byte packets at headroom 2 run
at one packet every two cycles. The ingress and the host port are shared by
the four slices, so the block as a whole carries at most one beat in and one
line out per cycle.

The bench's sustained workload measures 1000 x beats accepted / cycles from
the first to the last acceptance, over 64-byte packets sent back to back to one
queue across at least four pages with refills and no drop. It prints
``FIGURE ingress_permille N`` at headroom 0 (goal 1000) and
``FIGURE ingress_permille_headroom2 N`` at headroom 2, with the data checked.
The headroom-2 figure is 500 in steady state and reads about 511 over the
window, because a few beats enter before the first tail line.

Three more phases send 64-byte packets at headroom 0 to the queues of one
slice: 64 queues in random order with refills, and 4 and 16 queues in turn
with 32 packets a queue. In the phases in turn the queues write their fourth
records in consecutive cycles, so the slice makes one completion per cycle.
Each phase prints its own figure (``ingress_permille_many_queues_random``,
``ingress_permille_many_queues_in_turn_4`` and
``ingress_permille_many_queues_in_turn_16``), and
``FIGURE ingress_permille_many_queues N`` gives the worst of them (goal
1000). No phase may drop a packet.

3 Units
=======

The top holds the units below, listed west to east in the order the data
meets them.

=====================  ==========================================================================
Unit                   Function
=====================  ==========================================================================
``rqp_ingress``        registered ``in_ready``, two-entry skid, sideband decode, malformed beats
``rqp_desc``           descriptor FIFO of 4 entries, queue initialization requests
``rqp_page_table``     page banks interleaved by queue[1:0], entry registers, refill engine, sweep
``rqp_dispatch``       spine stage broadcasting beat, sideband and page row to the slices
``rqp_merge``          lane-sliced 4:1 write merge, completion holds behind their writes
``rqp_apb``            APB slave on ``pclk``, address decode, ID and STATUS
``rqp_cdc_bridge``     toggle handshake between ``pclk`` and ``clk``
``rqp_apb_sequencer``  core side of register commands, initialization sequence
``rqp_reset``          synchronizers, reset state crossings, reset pipeline, ready after sweeps
=====================  ==========================================================================

Each slice holds the units below.

=====================  ==========================================================================
Unit                   Function
=====================  ==========================================================================
``rqp_slice_ctrl``     pipeline freeze, tail hold and ``in_ready`` from one next state
``rqp_slice_in``       port registers, queue-state and completion row reads
``rqp_alloc``          stride count, cursor loop with forwarding, overflow, filler, page select
``rqp_addr``           64-bit host line address and byte enables
``rqp_realign``        512-bit byte rotator by the headroom, carry between beats, tail line
``rqp_wr_skid``        write-request skid of ``SKID_DEPTH`` entries, output register, stall
``rqp_cpl``            record write, batching, completion queue of four entries
``rqp_cfg``            configuration slots, counters, sweep after reset
=====================  ==========================================================================

SRAMs, clock gates and synchronizers appear only behind the wrappers
``rqp_ram_sp``, ``rqp_ram_1r1w``, ``rqp_clock_gate`` and ``rqp_sync``. The
stages of the 512-bit paths are clock-gated by stage. Each macro port is
also clocked through an ``rqp_clock_gate`` of its own inside its wrapper, so
that a macro draws no clock-pin energy in a cycle that does not use it.
``rqp_ram_1r1w`` gates ``rclk`` with ``read_enable`` and ``wclk`` with
``write_enable``, and ``rqp_ram_sp`` gates the page SRAM's ``clk`` with
``enable``. Every gate takes ``scan_en`` as test enable, which
``rqp_page_table`` receives from ``rqp_top`` for the page SRAMs, so all
clocks run in shift mode.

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
6      slice  line address and byte enables, realigner second half, rows written, line into the slice
              output register ``hw_*`` (through the skid when it holds lines)
7      top    hand-over into the head of the slice's pair, at each lane's x position
8      top    round-robin merge of the two pairs
9      top    east-end output register
10     top    ``hw_valid`` = 1, first write accepted with ``hw_ready`` = 1
=====  =====  ==========================================================================================

The west pair holds slices 0 and 2 and the east pair slices 1 and 3. Each
pair has a head and one skid entry behind a registered grant, which grants
both slices while the pair is empty, one of them in round robin while one
entry is held, and neither while both are held. The merge stage serves the
two pairs round robin, and the output register has a skid of its own. These
seven 634-bit stages (data, byte enables and line address) make up most of
the top's registers.

4.2 Latency bound
-----------------

The first write latency is the cycle in which the packet's first write is
accepted at ``hw_*`` less the cycle in which its start beat was accepted. It
is 10 cycles for an isolated packet, against a bound of 12. The two spare
cycles are kept for spine stages if the page path or the write merge misses
the clock in flat timing. Flat timing of the routed design meets the clock
without them (section 10.4), so they stay unused. Without contention means that
from the last cycle in which the packet's slice held no write or completion
until the packet's first write, ``hw_ready`` and ``cpl_ready`` stay high, no
refill stall, configuration slot or tail line falls, and no other slice's
write is granted.
Every bench run prints ``FIGURE first_write_latency N``, the largest latency
over its packets without contention.

The cursor loop of cycle 5 is the tightest path of the slice. It runs from the
registered cursor through the compare with the queue of the slot one ahead,
a mux, the 16-bit add and the overflow compare, back to the register.
Back-to-back packets of one queue run at one per cycle, so the loop cannot be
split across stages.

4.3 Bypasses
------------

The macro models return X for a read of a row written in the same cycle, and
the page SRAM returns X after a write cycle, so the design forwards around each
such meeting. The page table has four bypasses.

* Each bank has an entry register that holds the last row read for a start
  beat, with its queue. A refill's read never touches it. A start beat whose
  queue matches the entry register of its bank takes the register and leaves
  the bank free.
* A refill write whose queue matches an entry register also writes that
  register. A queue initialization clears a matching register in the same way.
* A lookup of the row that a refill is about to write takes that write in
  place of a read, and the written row is loaded into the entry register.
* The page mux takes the bank output only in the cycle after a start beat's
  read and the entry register in all other cycles, so a start beat held at the
  dispatch stage keeps its row while a refill uses the bank.

The refill engine works from a registered copy of the descriptor FIFO's head
and pops the FIFO one cycle after its write, which keeps the FIFO off the bank
arbitration paths. With the FIFO empty, a descriptor accepted in cycle t is
written by cycle t + 11.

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
write is forwarded like that of a packet. INIT and FLUSH read the record rows
as well, and a slot that writes nothing passes its rows on unchanged, so it
forwards like a write.

4.4 Stalls
----------

The pipeline stalls only in the cases below.

==========================  ==============================================================================
Cause                       Effect
==========================  ==============================================================================
Write skid filling          all slice stages freeze by clock gate, the slice's ``in_ready`` falls
Completion queue full       all slice stages freeze, the slice's ``in_ready`` falls
Tail line                   the whole slice pipeline holds one cycle, the slice's ``in_ready`` falls for it
Refill blocked              on a refill's 8th blocked cycle of read or write, dispatch stalls for 2 cycles
Configuration slot          waits for the beats that the ingress held when it reached the core, then takes
                            one spine cycle between packets, ahead of the next start beat
Start beat in open packet   one ingress bubble for the abort sent to the open packet
``hw_ready`` low            output register holds, pair grants fall as their entries fill
Completion waiting          held in its slice until its writes have been handed over, then in the top
                            until they have left ``hw_*``
Configuration response      held until the earlier writes and completions of its slice have left
Target slice not ready      ingress holds the beat, later beats wait behind it
Sweep after core reset      ``in_ready`` and ``desc_ready`` low
==========================  ==============================================================================

A slice's ``in_ready`` and its freeze come from the same next state, so a
beat or configuration slot offered while ``in_ready`` = 1 is always taken in
that cycle. The skid stall is decided from registered state, without
``hw_ready``. The slice freezes when the lines held in the skid and the output
register, plus a line that may still be made in the current cycle, reach
``SKID_DEPTH`` + 1. Each entry beyond the least absorbs one more cycle of
``hw_ready`` low without a freeze. The depth is 4, the legal depth nearest
the planned slice size (section 10.6).

The completion queue freezes the slice when the completions that it will
hold in the next cycle reach four, counting one made and one leaving in the
current cycle. A completion can therefore be made in every cycle while
``cpl_ready`` stays high. ``cpl_ready`` comes from a top register and reaches
the freeze through the queue's pop.

A completion's count of writes ahead of it trails ``hw_ready`` by one cycle,
which keeps ``hw_ready`` off its path and only delays the release. A slice
presents a completion three cycles after the last write of its packets was
handed over at the earliest, so the top leaves the writes taken in the
completion's own cycle and the two before it out of its tag. The tag then
counts only writes that may be the completion's own, and the top's four
entries for each slice take one completion per cycle. The top releases a
completion two cycles after its last write at the earliest. Its completion
merge serves round robin the slices whose head completion no longer waits. Raw
``hw_ready`` and ``cpl_ready`` at the top each drive only the hold enable of
their output register, the valid bit of its skid and one departure register.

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

Sign-off holds ``scan_en`` at 0 in the ``func`` mode and at 1 in the
``shift`` mode by case analysis, and ``shift`` runs ``clk`` at 10 ns. The
layout flow leaves ``scan_en`` free, so that hold is also repaired on the
shift paths. The RTL ties ``scan_out`` to 0, and the chains are stitched in
the layout. The 12 chains are listed below.

==========  ======  =====  ==============================================  ===========================
Level       Chains  Clock  Flops                                           Stitched
==========  ======  =====  ==============================================  ===========================
Slice       2       clk    4,259 each                                      leaf by leaf after the tree
Top         3       clk    3,386, 3,386 and 3,385                          leaf by leaf after the tree
Top         1       pclk   90                                              leaf by leaf after the tree
==========  ======  =====  ==============================================  ===========================

The flop counts are those of the routed netlists (runs/top-route-3.rst),
counted by the scan check, which also shifts a pattern through all twelve
chains of the top, eight of them through the slices (``check-scan-top``).

6.2 Reset structure
-------------------

No flip-flop has an asynchronous reset, because no ASAP7 scan flop has one.
Control registers take a synchronous reset and datapath registers take none.
``rst_n`` enters a two-stage synchronizer on ``clk`` at the top, which resets
the spine directly. The core half of the bridge takes the reset one cycle
later, and each slice's synchronous ``rst_n`` two cycles later through two
more registers. The slice registers its ``rst_n`` once more before the
several thousand flops it drives. ``presetn`` enters a two-stage synchronizer
on ``pclk``. The reset state of each domain is synchronized into the other. A
reset of either domain clears both halves of the APB bridge, so no handshake
is left half done. The one exception is the core half's flag
for an outstanding command, which only the core reset clears.

6.3 Core reset alone
--------------------

While ``rst_n`` is low all ``clk`` state returns to reset. Packets, host
writes and completions in flight are lost, and ``hw_valid`` and ``cpl_valid``
fall even if a transfer was waiting. After the release the page banks and
the slices sweep their macros. A slice's first ``in_ready`` = 1 marks the end
of its sweep, 130 cycles after its ``rst_n`` rises, and the top takes it as
such. The 256-row bank sweep is the longer one and decides when
``in_ready`` and ``desc_ready`` rise. The cycle counts at the ports are given
in the Interface document, section 10.

An APB access to core state during the reset or the sweep ends with
``apb_slverr``, as does an access that was waiting for the core when the reset
began, except that an access whose answer left the core before the reset may
still end normally, within four ``pclk`` cycles of the fall. ID and STATUS
answer normally, and STATUS shows when the core is ready again. The ``pclk``
registers keep their state.

6.4 APB reset alone
-------------------

While ``presetn`` is low the ``pclk`` state returns to reset and ``apb_ready``
is 0, so no access is taken. The bridge is cleared
in both domains. Core state is untouched and traffic goes on. The core half
of the bridge carries commands 0 to 5 to the slices and command 6 reads
INGRESS_DROPS. If any command was outstanding, its effect on the core stands.
A command whose setup phase was sampled before ``presetn`` fell takes effect.
One whose setup phase falls in the first three ``pclk`` cycles with
``presetn`` low may or may not take effect, but never in part. The same is
true of a command that was still waiting behind one left outstanding by an
earlier APB reset, even if its setup phase came before the fall. The response
of a command outstanding at the reset is discarded when it returns, and no new
command starts before then. The next access to core state therefore waits for
that response.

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
Slice input register                                       clk    1       1 ns
Slice synchronous reset taken                              clk    1       1 ns
Core reset state into ``pclk``, two stages                 pclk   3       30 ns
``pclk`` half of the bridge cleared                        pclk   1       10 ns
Toggle in flight, request into ``clk`` and acknowledge     both   3 + 3   33 ns
into ``pclk``, lands while both halves are cleared
Total for ``rst_n``                                                       80 ns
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
one layout serves all four and all slice pins face the spine. The core of the
top is the spine alone, and the slices stand outside it as blocks. The regions
of the floorplan in runs/top-place-1.rst are given below.

==============  ==============  ================  ===========
Region          Origin (um)     Size (um)         Orientation
==============  ==============  ================  ===========
``u_slice2``    0, 0            156.06 x 78.03    MX
``u_slice3``    164.16, 0       156.06 x 78.03    MX
Spine           0, 78.03        320.22 x 112.05
``u_slice0``    0, 190.08       156.06 x 78.03    R0
``u_slice1``    164.16, 190.08  156.06 x 78.03    R0
Die             0, 0            320.22 x 268.11
==============  ==============  ================  ===========

The die width is two slices and the channel between them
(2 x 156.06 + 8.10 = 320.22 um). The channel is 8 um rounded up, so that the
east slices stand on the 0.432 um grid of the slice's M3 and M5 pins. The die
height is two slices and the spine (2 x 78.03 + 112.05 = 268.11 um), where the
spine height is set by the west-east bisection of section 10.3 and rounded to
whole cell rows. The spine's rows start 1.08 um inside the slices' pin edges.

7.2 Slice
---------

The slice in runs/slice-route-1.rst is 156.06 x 78.03 um, with its core
1.08 um inside the outline. All 1,576 pins lie on the long edge that faces
the spine, the south edge in the slice's own frame, alternately on M3 and M5.
They are spread evenly between 2 um keep-outs at the corners, about 0.097 um
apart. Byte lanes 0 to 31 run west of the control group and 32 to 63 east of
it. Each lane holds its ``in_data``, ``hw_data`` and ``hw_be`` pins side by
side (17 pins, about 1.64 um). The control group (clock, reset, sideband, page
row, address, completion, configuration and scan) takes the middle 47 um. The
pin order is identical in all four instances, because the spine's repeaters
and write merge run lane by lane. Every port has a buffer of its own.

The logic band lies along the pin edge, with the realigner and output
registers next to the pins. The six register files stand in a row along the
back edge of the core, centred behind the control group. They form three
pairs, MY on the west and R0 on the east of each pair, so that the pin edges
of a pair face a shared channel of 18 um, and the pairs stand 2 um apart. The
queue-state pair is in the middle, next to the cursor loop, with one
completion pair on either side. In the MX instances the macros appear as R180
and MX.

Macros in both levels may only be placed R0, MX, MY or R180, because ASAP7
fixes the direction of fins and gates. Each register file has a placement
keep-out of 2 um. Each page SRAM has 1 um, and one more cell row above and
below.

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
pairs at the die centre. The positions in runs/top-place-1.rst are given
below.

=============  ====  ================  ===============  ===========  ========
Instance       Bank  x (um)            y (um)           Orientation  Pin edge
=============  ====  ================  ===============  ===========  ========
``u_page0``    0     111.67 to 128.39  92.06 to 176.06  MY           east
``u_page1``    1     138.40 to 155.12  92.06 to 176.06  R0           west
``u_page2``    2     165.13 to 181.85  92.06 to 176.06  MY           east
``u_page3``    3     191.86 to 208.58  92.06 to 176.06  R0           west
=============  ====  ================  ===============  ===========  ========

A strip of 14 um above and below the column carries west-east wires on M2, M4
and M6 and holds the merge and broadcast cells of the lanes that lie over the
column. The longest page path runs from bank 3 through the page mux to the
``in_page`` pins of a west slice, about 180 um (est.).

7.4 Routing layers
------------------

The slices route signals on M2 to M6 and bring their supply out on M7. The top
routes signals on M2 to M7 and uses M8 and M9 for power. M1 carries only the
cells' pins and rails, and clock nets use M4 and above. M2, M4 and M6 run
horizontally at pitches of 36, 48 and 64 nm, and 6 of the 7 M2 tracks of each
270 nm cell row are free for signals. M3, M5 and M7 run vertically at 36, 48
and 64 nm. The SRAM abstracts block M1 to M4 over their whole outline and leave
M5 to M7 free.

8 Power grid
============

Each slice has M1 and M2 rails along its cell rows, M5 and M6 straps, and M7
straps as its supply pins. The spine has the same rails and M5 straps, with
M6 straps in VDD and VSS pairs 0.288 um wide every 10.8 um across its whole
width and over the SRAMs. The M4 supply pins of each macro are reached by M5
straps over it.

The top adds M8 and M9 over the whole die, dropping onto the M7 supply pins of
the slices and the spine's M7. The die is fed along the M9 straps under the
chip's bumps, which repeat every 40.5 um for each rail. A single feed point
would cost about 5.5% at the expected power density, so feeding along the
straps at 45 um or less is required to meet the top's share of section 10.5.

9 Clock tree
============

``clk`` enters at the west end of the spine. Its tree is buffered from the
pin to a root near the die centre (30.2 um west and 3.6 um north of it in
release 1.4), and branches from there to the four slice clock pins in the
middle of each control group and to the spine's registers. The slice clock
pins are sinks that carry the slice's insertion delay from its budget model.
Each page SRAM's clock pin is driven by its own clock gate (section 3),
which the tree builder places as a sink on a leaf. The tree step and global
route estimate wires by the kit's extraction rules, so the tree is balanced
on the delays that the routed tree will have. The tree builder is asked for
18 ps of skew, so that the routed tree stays under 25 ps.

A macro clock gate adds its own delay after its leaf, so it would clock the
macro after the registers. Once the tree is built, each macro gate is tried
on its leaf and, when it lands more than 5 ps after the registers' mean, on
the net one buffer nearer the root, at its own size and six ICG sizes, and
the buffer that the tree puts between gate and page SRAM at eight buffer
sizes. The place and sizes whose offset from the registers' mean is
smallest at the worse of SS and FF are kept. The page SRAM gates of release
1.4 are ICGx8DC cells, and ICGx3 one level nearer the root for ``u_page1``,
with no buffer behind them, -5.6 to +3.1 ps from the mean at SS and -2.0 to
+2.0 ps at FF at the tree step (runs/release-1.4.rst).

The routed top of release 1.4 meets the 25 ps. Its registers and SRAM
clock pins spread over 20.4 ps at SS and 23.1 ps at FF around a mean of
430.2 and 255.3 ps, and the slices' registers arrive 12.1 to 20.7 ps after
that mean at SS (7.9 to 16.9 ps at FF; runs/release-1.4.rst). Release 1.3.1
read 20.0 and 20.9 ps, and release 1.3 35.9 and 30.5 ps, because its tree had been balanced on estimates by
the wire values alone, which priced the trunks on M6 and M7 at M5's
resistance, and routing then moved its branches by 2.6 to 31.0 ps
(runs/clock-top-1.rst). In release 1.2 the spread was 24.5 and 18.4 ps.
``pclk`` has a small tree at the west end only.

The slice's tree starts at its ``clk`` pin in the middle of the south edge.
The 22 stage clock gates stand near the root, each with its subtree over
the flops of its stage. The six register files are clocked through 12 gates,
one for each port, which are placed as the page SRAM gates are. The tree
builder is asked for 15 ps of skew within the slice's limit of 25 ps. Asked
for 25 ps, it left 20.8 ps with the macro gates in place, the slice's views
then gave clock-to-output up to 24 to 32 ps shorter at FF, and the top
needed 2,384 hold buffers (runs/gate-place-1.rst). The figures of the routed
slice of release 1.4 are given below, the register files' at the tree step
on the placement estimate (runs/release-1.4.rst).

=============================  ================  ================
Figure                         SS                FF
=============================  ================  ================
Mean register latency          246.3 ps          141.2 ps
Spread of register arrivals    14.7 ps           12.0 ps
Register files from the mean   -1.0 to +2.6 ps   -2.6 to +1.3 ps
=============================  ================  ================

The slice of release 1.2 read 230.2 and 130.5 ps of mean latency, with 20.3
and 19.1 ps of spread (runs/signoff-3.rst). Its register files were
ordinary sinks, 0 to 6 ps after the mean (runs/slice-route-1.rst).

10 Budgets
==========

10.1 Area
---------

The area figures are derived below. The slice outline is sized from the
synthesized netlist, with every flop counted at the area of its scan cell.

===========================  ==================  ==================================================
Item                         Figure              Basis
===========================  ==================  ==================================================
Slice macro area             1,685 um2           6 x 8.36 x 33.6 um
Slice outline                156.06 x 78.03 um   core 153.90 x 75.87 um at 2:1, holding 6,188 um2
                                                 of cells, taps and macros at 53%
Slice utilization            57%                 routed, runs/slice-route-1.rst
Slice cell area              6,703 um2           routed, runs/slice-route-1.rst
Page SRAM area               5,618 um2           4 x 16.72 x 84.0 um
Spine                        320.22 x 112.05 um  height from the bisection of section 10.3
Top cell area                7,230 um2           placed, runs/top-place-1.rst
Spine utilization            24.4%               7,230 / (35,189 - 5,618) um2 of spine rows
Die                          320.22 x 268.11 um  85,854 um2
===========================  ==================  ==================================================

The spine is sized by its wires and not by its cells.

10.2 Pins
---------

The pin counts and the capacity of each edge are given below. A slice edge
takes pins on M3 and M5, a spine end on M4 and M6, at the track spacing of
section 7.4.

=====================  ======  ==========  ========  ==========  =====
Edge                   Pins    Length      Pins/um   Capacity    Use
=====================  ======  ==========  ========  ==========  =====
Slice, spine edge      1,576   156.06 um   10.1      3,070       51%
Spine, west end        822     112 um      7.3       2,041       40%
Spine, east end        785     112 um      7.0       2,041       38%
=====================  ======  ==========  ========  ==========  =====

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
The global route of the placed top left no gcell edge short of tracks, and
9.4% of the die, most of it beside the SRAM column, asks for more than
detailed routing can fill (runs/top-place-1.rst). The routed top of
runs/rebudget-1.rst has no router marker, and its tightest gcell asks for
134% of what detailed routing can fill (7.1% of the die above 100%).

The realigner's log shifter sends 2 x (32 + 16 + 8 + 4 + 2 + 1) x 8 = 1,008
wires (est.) across the middle of the slice's logic band. The band is about
39 um deep and offers about 2,290 horizontal tracks on M2, M4 and M6, so the
shifter takes 44% of them. The routed slice has no gcell edge short of tracks
and no router marker (runs/slice-route-1.rst).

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

The slice ports were first budgeted 60% of the period to the top and 40% to
the slice, with a 600 ps external delay on every signal port. They are
rebudgeted from flat timing of the routed top with the routed slice in all
four places, on extracted parasitics at SS for the latest figures and at FF
for the earliest, in both modes. Each figure counts from the instance's own
mean register clock arrival, as the slice's constraints do. An input's
figure is its arrival at the slice's input buffer, and an output's is the
period less the setup uncertainty and the required time at the input of the
slice's output buffer. The worst of the four instances is taken for each
port bus.

The margins below cover later changes of the top. One constraint set still
serves all four instances.

=====================  =========  =============================================================
Margin                 Figure     Basis
=====================  =========  =============================================================
Latest, added          50 ps      25 ps for the top's port registers to move within the clock
                                  check's skew limit, and 25 ps for a repeater pair on a
                                  rerouted spine wire at SS
Earliest, taken        20 ps      the routed top's register skew at FF (17.2 ps, runs/signoff-2.rst),
                                  rounded up
=====================  =========  =============================================================

``flow/slice_budget.py`` writes the table (``constraints/rqp_slice_budget.sdc``)
and the sign-off's port entries from the flat reports, and fails on a port
that they lack. ``scan_en`` is held by case analysis in both modes and keeps
its first budget. The first budgets stay in
``constraints/rqp_slice_budget_first.sdc``. The budgets of the rebudget
(runs/rebudget-1.rst, from the layout of runs/signoff-2.rst) are given below
in ps, beside the latest and earliest figures of that layout.

=============  ======  ===========  ==========  =============  ============
Port bus       Dir     Latest seen  Max budget  Earliest seen  Min budget
=============  ======  ===========  ==========  =============  ============
``in_data``    in      668          720         46             25
``in_page``    in      689          740         103            80
``in_side``    in      616          670         51             30
``in_valid``   in      539          590         78             55
``in_ready``   out     694          745         45             25
``hw_data``    out     583          635         4              -20
``hw_be``      out     483          535         6              -15
``hw_addr``    out     470          520         6              -15
``hw_valid``   out     721          775         36             15
``hw_ready``   in      334          385         54             30
``cpl_*``      out     341 to 618   395 to 670  11 to 56       -10 to 35
``cpl_ready``  in      481          535         64             40
``cfg_*``      both    439 to 664   490 to 715  41 to 73       20 to 50
``rst_n``      in      446          500         62             40
``scan_in``    in      642          695         29             5
``scan_out``   out     707          760         72             50
=============  ======  ===========  ==========  =============  ============

In shift mode the budgets are the same, except that ``scan_in`` and
``scan_out`` take 4,295 and 4,360 ps after the top's 4 ns scan port budget.
The spine takes far less of ``hw_ready`` than the first 600 ps, because the
grant is registered near the slice pins, and more than 600 ps of the page
row, the lane data and ``hw_valid``, which cross the spine.

A top timed through the slice's own view uses whatever time this slice
leaves. The routed top of release 1.0 took 81.5 ps more of ``cpl_data``
than its budget (runs/eco-1.rst), which a slice rebuilt to its constraints
would have missed. Every repair step of the top's flow, and the timing ECO
after it, therefore times the slice pins through budget timing models of
the slice in place of its view (runs/top-route-4.rst). A model keeps the view's pins,
loads and output transitions and sets every port arc to the budget. An
input gets setup and hold checks at the latest and earliest arrival that its
budget allows. An output launches at the latest and earliest time that its
budget leaves the slice, and then passes the slice's output buffer, whose
delay the spine's share includes. Every arc counts from the slice's mean
register clock arrival, and the top's uncertainty is taken off the checks
because the top's own check adds it again. A derivative top must likewise be
timed against such models, or against the budgets in another form, in every
step that repairs timing, and must pass ``check-port-budget`` on sign-off
parasitics before and after any ECO.

The page path sets the top's share at the slice input. The macro's 218 ps
read becomes 240 ps with the derate, and 30 ps goes to uncertainty, which
leaves about 330 ps (est.) for the page mux and about 180 um of repeated wire.
The grant to the slices is registered because ``hw_ready`` taken straight to
the west slices costs about 650 ps (est.) against the 600 ps share.

10.5 IR drop
------------

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. A slice gets 0.5% and the top 2.5%. A split of 1% and 2%
fails, because at about 3.3 W/mm2 the top's drop with feed points along the M9
straps is about 2.7% (est.). The 2.5% share and a feed pitch of 45 um or less
for each rail cover it, and the measured die brings the density down to about
2.4 W/mm2 over the die and 3.3 W/mm2 in a slice (est.). The drop estimated at
placement of the top, with 40 mW a slice and 5 mW an SRAM, is 1.32% on VDD
and 1.81% on VSS (est., runs/top-place-1.rst), with 3 mW for each
``fakeregfile_128x64`` and 5 mW for each ``fakeram_256x128``. The sign-off
runs on the workload's activity measure 0.23% in the slice and 1.47% at the
top, and the own check adds them to 1.70% on VDD and 1.43% on VSS (est.,
runs/release-1.4.rst; 2.41% and 2.64% in runs/signoff-3.rst). The slice's figure needs the M6 strap pair along its
north core edge, without which it read 0.60% (runs/rebudget-1.rst).

10.6 Cells, threshold voltage and power
---------------------------------------

The remaining budgets are given below.

=====================  ========================  ==========================================================
Budget                 Figure                    Basis
=====================  ========================  ==========================================================
Cells, slice           22,000 synthesized        22,149 at ``SKID_DEPTH`` 4, 8,518 of them registers
                                                 (runs/release-1.4.rst)
Cells, top             27,500 synthesized        27,305 with 10,258 registers (runs/release-1.4.rst)
Size bar               1.5 times the plan        33,000 a slice and 41,250 at the top, synthesized cells
                                                 without buffers and ties, held by ``check-cells`` and by
                                                 sign-off's size check
Cells, slice, routed   27,407                    25,615 placed (runs/release-1.4.rst), not held to the bar
Cells, top, routed     36,954                    after the timing ECO; 35,285 placed
                                                 (runs/release-1.4.rst), not held to the bar
Cells, routed          146,582                   4 x 27,407 in the slices and 36,954 at the top, taps
                                                 and fill left out (runs/release-1.4.rst)
SLVT share             25% at most               at each level, none in the routed slice
Power, slice           40 mW est.                18 mW of macros and 22 mW of logic
Power, top             50 mW est.                20 mW of macros and 30 mW of logic
=====================  ========================  ==========================================================

The first plan gave 26,000 cells a slice and 15,000 for the top, and left
out the write merge's stages. The corrected plan is 22,000 a slice and 27,500
for the top, synthesized with ``SKID_DEPTH`` 4. No legal ``SKID_DEPTH`` reaches
the first slice figure (20,463 cells at 2, 21,044 at 3 and 21,893 at 4,
runs/synth-1.rst), and the top holds seven 634-bit merge stages and
four-entry completion holds per slice (6,788 of its 10,258 registers,
runs/release-1.4.rst). Nothing was
padded or cut for size. The locked ``cells`` figures give the corrected
plan, which the sign-off's own size check reads. The macro clock gates of
release 1.3 add 12 cells to each slice and 4 to the top.

Layout adds 9,732 cells to the top and 5,408 to each slice, and removes 83
and 150, by the kinds given in runs/release-1.4.rst (hold buffers, setup
repeaters, design repair and port buffers, the clock tree and ties); the
top of release 1.3.1 added 9,367, that of release 1.3 10,138, that of
release 1.2 11,384 and that of release 1.1 16,073. The routed counts leave
out the taps (2,071 in a slice and 5,194 at the top) and the fill, so the
routed design holds 160,060 cells with its taps.

The power estimates above were the planning figures. Sign-off measures power
on the sustained workload's activity on the routed design: 22.7 mW for the
slice and 132.9 mW for the top (runs/release-1.4.rst; 54.3 and 270.0 mW in
release 1.2). Each macro's clock now runs only in the cycles in which its
port works, so a register file counts about 3.3 mW, the specification's
3 mW that sign-off adds and 0.3 mW of its own Liberty power, where it
counted about 8.5 mW with its clock free-running (runs/power-1.rst). The
slice's register files take 19.6 mW of its 22.7 mW.

11 Hand-off
===========

``make handoff`` builds both levels from the repository and gathers the set
that an integrator takes into ``build/handoff``, with a list of each file's
size and SHA-256 sum. The files of each level are listed below.

=========================  ==================================================================
File                       Content
=========================  ==================================================================
``LEVEL.gds``              routed layout merged with the cells' layouts, and the top with the slice's
``LEVEL.lef``              abstract with pins and obstructions of the routing layers
``LEVEL.v``                routed netlist without fill cells
``LEVEL_func.sdc``         functional constraints as the timer wrote them
``LEVEL_shift.sdc``        shift-mode constraints as the timer wrote them
``LEVEL_CORNER.lib``       timing view at slow, typical and fast, one corner a session
``LEVEL_CORNER.spef``      parasitics at slow, typical and fast
``LEVEL.odb``              routed database as the router wrote it
``LEVEL_pins.txt``         pin order from the routed DEF (``flow/pin_order.py``): pin, direction,
                           layer, edge, offset, byte lane or group
``constraints/``           the slice's source constraints, with the rebudgeted table and the
                           first 60/40 budgets (slice only)
``port_figures.txt``       the spine's figures at each slice instance beside the first and
                           rebudgeted budgets, and the flat slack of each instance (slice only)
=========================  ==================================================================

The timing views are written from the functional constraints without their
driving cell, because the driving cell would be counted into every arc of
the view. They leave ``scan_en`` free, so its setup arc carries the depth of
its buffer tree. The page SRAMs and register files are empty cells in the
layouts, because the kit has no layout for them.
