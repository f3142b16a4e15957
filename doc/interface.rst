.. -----------------------------------------------------------------------------
.. interface.rst : Khene-RQP ports, registers and ordering rules
.. -----------------------------------------------------------------------------

===================
Khene-RQP Interface
===================

Khene-RQP takes packets on a 512-bit stream with a 64-bit sideband, takes host
pages on a 128-bit descriptor port, and writes each packet into its queue's
pages over a 512-bit host write port. It reports placed packets in 128-bit
completions, and software reaches its contexts, cursors, counters and
commands over APB. The top, ``rqp_top``, holds four placement slices,
``rqp_slice``, one per quarter of the 1,024 queues. The function behind these
ports is given in the Block Specification, section 2.

1 Conventions
=============

A valid/ready pair transfers in a cycle in which both are 1. A source must not
withdraw valid or change its data while it waits. All ports except the APB
ports and the resets are sampled on the rising edge of ``clk``, and the APB
ports on the rising edge of ``pclk``. All top outputs come from flip-flops,
and all top inputs reach a flip-flop through little logic. Byte i of a
512-bit bus is bits [8i+7:8i], and bit i of a byte enable covers byte i. Bit
fields are written [msb:lsb], and bits not listed are 0 on output and ignored
on input. Addresses, data, byte enables and records carry meaning only while
their valid is 1, and they are not reset. Bytes of ``hw_data`` outside
``hw_be`` have no defined value.

2 Top ports
===========

The ports of ``rqp_top`` are listed below.

==============  ===  =====  ==========================================================
Port            Dir  Width  Description
==============  ===  =====  ==========================================================
``clk``         in   1      core clock, 1.0 GHz
``rst_n``       in   1      core reset, active low, asynchronous
``pclk``        in   1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``     in   1      APB reset, active low, asynchronous
``scan_en``     in   1      scan enable, 1 in shift mode
``scan_in``     in   12     [2k+1:2k] slice k, [10:8] top ``clk`` chains, [11] top
                            ``pclk`` chain
``scan_out``    out  12     same order as ``scan_in``
``in_valid``    in   1      ingress beat valid
``in_data``     in   512    beat data, packet bytes from byte 0 of each beat
``in_side``     in   64     sideband (section 4)
``in_ready``    out  1      ingress ready
``desc_valid``  in   1      descriptor valid
``desc_data``   in   128    descriptor (section 5.1)
``desc_ready``  out  1      descriptor FIFO not full, core ready, no INIT clear waiting
``apb_sel``     in   1      APB select
``apb_enable``  in   1      APB access phase
``apb_write``   in   1      1 for a write
``apb_addr``    in   16     byte address, [1:0] ignored
``apb_wdata``   in   32     write data
``apb_rdata``   out  32     read data, 0 on an error
``apb_ready``   out  1      ends the access phase
``apb_slverr``  out  1      error, valid with ``apb_ready``
``hw_valid``    out  1      host write valid
``hw_addr``     out  64     byte address of a 64-byte line, [5:0] = 0
``hw_data``     out  512    line data, byte i written at ``hw_addr`` + i
``hw_be``       out  64     byte enables, packet bytes only
``hw_ready``    in   1      host write ready
``cpl_valid``   out  1      completion valid
``cpl_queue``   out  10     queue of the records
``cpl_count``   out  3      records in this completion, 1 to 4
``cpl_data``    out  128    record i in [32i+31:32i], oldest first, unused records 0
``cpl_ready``   in   1      completion ready
==============  ===  =====  ==========================================================

3 Slice ports
=============

The ports of ``rqp_slice`` are listed below. ``hw_*`` and ``cpl_*`` carry the
same fields as at the top.

==============  ===  =====  ==========================================================
Port            Dir  Width  Description
==============  ===  =====  ==========================================================
``clk``         in   1      core clock
``rst_n``       in   1      synchronous reset, active low, from the top's pipeline
``scan_en``     in   1      test enable of the slice's clock gates
``scan_in``     in   2      scan chains
``scan_out``    out  2      scan chains
``in_valid``    in   1      one beat, or an abort, from the spine
``in_data``     in   512    beat data
``in_side``     in   64     sideband with queue and length on all beats, abort bit
``in_page``     in   128    page row of the packet's queue, valid on start beats
``in_ready``    out  1      slice ready, 0 in reset and sweep, first 1 ends the sweep
``cfg_valid``   in   1      configuration slot
``cfg_cmd``     in   3      command (section 7)
``cfg_queue``   in   8      queue[7:0], or the counter index in [2:0]
``cfg_wdata``   in   32     write data
``cfg_rvalid``  out  1      one-cycle response pulse
``cfg_rdata``   out  32     response data
``cfg_rerr``    out  1      command refused, valid with ``cfg_rvalid``
``hw_valid``    out  1      write request valid
``hw_addr``     out  64     line address
``hw_data``     out  512    line data
``hw_be``       out  64     byte enables
``hw_ready``    in   1      registered grant from the top
``cpl_valid``   out  1      completion valid
``cpl_queue``   out  10     queue of the records, [9:8] from the last start beat
``cpl_count``   out  3      records, 1 to 4
``cpl_data``    out  128    records
``cpl_ready``   in   1      registered ready from the top
==============  ===  =====  ==========================================================

The slice boundary follows the rules below.

* ``in_ready``, ``hw_*``, ``cpl_*`` and ``cfg_r*`` leave the slice from
  registers, and ``hw_ready`` and ``cpl_ready`` come from top registers.
* The top sends a beat or a configuration slot only in a cycle in which the
  slice's ``in_ready`` is 1, and never both in one cycle. The slice takes
  every beat or slot offered while ``in_ready`` is 1 in that cycle.
* The top sends a configuration slot only between packets, and at most one
  command is outstanding in the block.
* A beat without start, or an abort, while no packet is open in the slice is
  ignored.
* Each ``cfg_valid`` gets one ``cfg_rvalid``, with no ready. It comes only
  after all host writes that entered the slice before the slot, and every
  completion that the slice created before it, have been handed to the top.
* A completion is first presented at ``cpl_*`` three cycles after the last
  host write of its packets was handed to the top, or later. The slice holds
  up to four completions besides the one at ``cpl_*``, and freezes when they
  are full.
* The slice's reset clears ``in_ready``, ``hw_valid``, ``cpl_valid``,
  ``cpl_count``, ``cfg_rvalid`` and ``cfg_rerr``.

The top counts, for each slice, the writes it has taken from that slice and
not yet sent at ``hw_*``. It tags each configuration response of the slice
with that count, and each completion with that count less the writes taken
in the completion's own cycle and the two before it, which cannot be its
own. It holds each one until that many of the slice's writes have left at
``hw_*``. A configuration response also waits until every completion that
the top took from the slice before it has left ``cpl_*``.

4 Sideband
==========

The fields of ``in_side`` are listed below. A beat with both start and end set
is a one-beat packet. A beat other than the end beat carries 64 bytes, and the
end beat carries 64 - empty bytes.

=======  ======  =================================================================
Bits     Field   Meaning
=======  ======  =================================================================
[9:0]    queue   packet queue, start beat only (the spine repeats it on all beats)
[25:10]  length  packet length in bytes, start beat only (the spine repeats it on all beats)
[26]     start   first beat of a packet
[27]     end     last beat of a packet
[33:28]  empty   unused bytes at the top of the end beat, end beat only
[34]     abort   ignored at the top, and at the slice port closes the open packet with a
                 length error
[63:35]          ignored at the top, 0 on the spine
=======  ======  =================================================================

The ingress handles malformed beats as below.

* A beat without start while no packet is open is dropped and counted in
  INGRESS_DROPS.
* A start beat while a packet is open closes the open packet first. The
  ingress sends an abort to that packet's slice and then the new start beat,
  which costs one ``in_ready`` bubble. The abort has bit 34 set, the open
  packet's queue and length, start, end and empty 0, and no data bytes.

5 Data structures
=================

5.1 Descriptor
--------------

A descriptor posts one page for one queue, with the fields below.

=========  ============  ==============================================
Bits       Field         Meaning
=========  ============  ==============================================
[63:0]     page address  byte address, [5:0] ignored (64-byte aligned)
[73:64]    queue         queue that receives the page
[127:74]                 ignored
=========  ============  ==============================================

5.2 Page row
------------

Each queue has one 128-bit page row in the top, in bank queue[1:0] at row
queue[9:2]. The slice receives it on ``in_page`` and ignores the post count.

=========  ================================================
Bits       Field
=========  ================================================
[57:0]     slot 0 page address[63:6]
[58]       slot 0 valid
[60:59]    slot 0 tag, post count mod 4 when posted
[62:61]    post count mod 4
[121:64]   slot 1 page address[63:6]
[122]      slot 1 valid
[124:123]  slot 1 tag
=========  ================================================

5.3 Context
-----------

The context of a queue is 32 bits, with the fields below. The stride is
1 << log2 stride bytes.

=======  ================  =========
Bits     Field             Range
=======  ================  =========
[3:0]    log2 stride       6 to 13
[14:4]   strides per page  1 to 1024
[20:15]  headroom          0 to 63
[30:21]  reserved          0
[31]     enable
=======  ================  =========

5.4 Cursor
----------

The cursor of a queue is 32 bits, with the fields below.

=======  =============  ==============================================
Bits     Field          Meaning
=======  =============  ==============================================
[10:0]   stride index   next free stride of the current page, 0 to 1024
[12:11]  page sequence  tag of the current page
[14:13]  batch count    records waiting in the open batch, 0 to 3
=======  =============  ==============================================

5.5 Completion record
---------------------

Each placed packet leaves one 32-bit record, with the fields below. A
completion carries ``cpl_count`` records of one queue in ``cpl_data``, oldest
in bits [31:0].

=======  ============  ======================================================
Bits     Field         Meaning
=======  ============  ======================================================
[31:16]  length        length field of the packet's sideband
[15:6]   start stride  first stride of the packet in its page
[5]      new page      first packet on a new page, the previous page is retired
[4]      length error  the packet's beats did not match its length
=======  ============  ======================================================

6 APB registers
===============

The APB port is APB3. An access has a setup phase (``apb_sel`` = 1,
``apb_enable`` = 0) and an access phase (both 1) held until ``apb_ready`` = 1.
The access is decoded while ``apb_sel`` is 1, in either phase. The registers
are 32 bits wide and listed below.

=====================  ====================  ======  ===============================================
Address                Name                  Access  Content
=====================  ====================  ======  ===============================================
0x0000                 ID                    RO      0x5251_5001
0x0004                 STATUS                RO      [0] core ready, out of reset with sweeps ended
0x0008                 INGRESS_DROPS         RO      beats dropped as malformed, counted a cycle later
0x0100 + 0x20s + 4c    SLICE_COUNTER[s][c]   RO      counter c (0 to 4) of slice s (0 to 3)
0x1000 + 4q            CONTEXT[q]            RW      context of queue q (0 to 1023)
0x2000 + 4q            CURSOR[q]             RO      cursor of queue q
0x3000 + 4q            COMMAND[q]            WO      1 INIT, 2 FLUSH
=====================  ====================  ======  ===============================================

The slice counters are given below. All counters are 32 bits and wrap.

=====  ==============  ============================================================
c      Name            Counts
=====  ==============  ============================================================
0      PACKETS         packets placed (cases d and e)
1      DROP_DISABLED   packets dropped because the queue is disabled
2      DROP_NO_PAGE    packets dropped for lack of a current or next page
3      DROP_TOO_LARGE  packets needing more strides than a page holds
4      LENGTH_ERRORS   placed packets with a length error
=====  ==============  ============================================================

ID and STATUS are served in the ``pclk`` domain without waiting for the core.
All other registers are core state. An access to core state is passed to the
core and, for a slice register or command, to the slice as a configuration
slot. It completes after the slice's response and after all earlier host
writes and completions of that slice have left at ``hw_*`` and ``cpl_*``. Its
latency is some tens of ``pclk`` cycles, and it grows without bound while
``hw_ready`` or ``cpl_ready`` holds them, or while a packet of any slice stays
open at the ingress.

An access ends with ``apb_slverr`` = 1, ``apb_rdata`` = 0 and no effect in the
cases below.

* The address is not in the map, including counters 5 to 7.
* A write to an RO register, or a read of COMMAND.
* A CONTEXT write with log2 stride outside 6 to 13, strides per page outside 1
  to 1024, or reserved bits set.
* A COMMAND write whose 32-bit value is other than 1 or 2.
* INIT of an enabled queue.
* Any access to core state while the core is in reset or sweeping, including
  one started in the first ``pclk`` cycle after ``rst_n`` rises.

ID, STATUS and every refusal above except that of INIT answer in the first
cycle of the access phase.

INIT runs in three steps. The top reads the queue's context through the slice
and refuses an enabled queue. It then writes the page row to zero through the
refill path, in order with refills, which also clears a matching entry
register. Last, the slice's INIT clears the cursor and both completion rows
of the queue and discards records waiting in the open batch. FLUSH sends the open
batch of the queue if it holds records.

7 Slice configuration commands
==============================

The commands on ``cfg_cmd`` are listed below. Each reads and writes the macro
rows through the same pipeline stages and forwarding as packets.

===  =============  ============================================================  =========
Cmd  Name           Action                                                        cfg_rdata
===  =============  ============================================================  =========
0    READ_CONTEXT   read the context of ``cfg_queue``                             context
1    WRITE_CONTEXT  context := ``cfg_wdata``, already checked by the top          0
2    READ_CURSOR    read the cursor                                               cursor
3    INIT           refused (``cfg_rerr``) if enabled, else cursor := 0 and the   0
                    queue's completion rows := 0
4    FLUSH          if batch count > 0, send the waiting records and set batch    0
                    count := 0
5    READ_COUNTER   read counter ``cfg_queue[2:0]``, indices 5 to 7 read 0        counter
6-7                 refused (``cfg_rerr``)                                        0
===  =============  ============================================================  =========

8 Ordering rules
================

The block keeps the order below. Any order not listed is free.

* Beats of one packet reach their slice back to back, and one slice has at
  most one packet open.
* Packets and configuration slots of one slice are handled in the order their
  start beats and APB accesses entered the ingress.
* Host writes of one slice leave ``hw_*`` in order. Writes of different slices
  may interleave, and the merge serves the slices round robin.
* A completion is first presented at ``cpl_*`` in a cycle after the one in
  which the last write of its packets was accepted at ``hw_*``. Completions of
  one slice leave in order, and completions of different slices in any order.
* An APB access to a slice completes only after all host writes that entered
  that slice before its configuration slot, and all completions that the
  slice created before it, have left ``hw_*`` and ``cpl_*``. The access counts
  as complete at the ``pclk`` edge that samples ``apb_ready``.
* Descriptors are applied in the order they are accepted, and queue
  initializations take their place in the same order.

9 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is
given below.

==================================  ==========================================================================
Requests                            Outcome
==================================  ==========================================================================
Refill and start beat, one queue    The start beat sees the page row wholly before or wholly after the refill.
                                    With the descriptor FIFO empty, a descriptor accepted in cycle t is seen
                                    by every start beat accepted in cycle t + 16 or later. Behind other
                                    descriptors it is seen 16 cycles after the one before it is seen, and
                                    never later than 64 cycles after it was accepted. For earlier start beats
                                    the order is free.
Refill and start beats, one bank    Start beats read first. After a refill has been blocked 8 cycles, dispatch
                                    stalls for 2 cycles, and ``in_ready`` may fall for them.
Two descriptors, one queue          Posted in the order accepted, into alternate slots.
Third page while two outstanding    It replaces the current page. The queue drops its packets as DROP_NO_PAGE
                                    until it is initialized.
Descriptor and INIT clear           The clear enters the descriptor FIFO in order, with ``desc_ready`` held
                                    at 0 while it waits.
CONTEXT write and packets           Ordered by the configuration slot. It follows every beat that the ingress
                                    held when the access reached the core, and goes ahead of the next start
                                    beat once no packet is open. Packets whose start beat was accepted before
                                    the setup phase, and the packet open when the slot is sent, use the old
                                    context. Those accepted after ``apb_ready`` ended the access use the new
                                    one. In between the order is free, and each packet sees one whole context.
CURSOR read and packets             A value that the cursor held between the setup phase and the answer.
Counter read and packets            A value between the counts at the setup phase and at the answer.
                                    A beat without start while no packet is open is dropped when it reaches
                                    the head of the ingress, behind the beats accepted before it, and is
                                    counted in INGRESS_DROPS a cycle later.
INIT and packets of the queue       The queue is disabled, so packets behind the disabling write are dropped
                                    as DROP_DISABLED. All host writes of earlier packets of the slice have
                                    left ``hw_*`` before INIT completes. Records waiting in the open batch are
                                    discarded, so a FLUSH must come first if they are needed.
INIT and descriptors of the queue   Descriptors accepted before the setup phase are cleared with the row.
                                    Those accepted after INIT completes are kept, with the post count
                                    starting from 0. In between the order is free.
INIT of an enabled queue            ``apb_slverr``, and nothing changes.
FLUSH and a filling batch           Ordered by the configuration slot. The completion holds the records of
                                    packets ahead of it, and packets behind it start a new batch. An empty
                                    batch sends no completion. The APB access ends only after that
                                    completion has left ``cpl_*``.
Completion and its host writes      The completion is first presented in a cycle after the last write of its
                                    packets was accepted.
Back-to-back packets, one queue     Each packet sees the cursor left by the one before it, as if handled one
                                    at a time.
Writes of different slices          Free order between slices. Slices 0 and 2 share one pair of the merge and
                                    slices 1 and 3 the other. Each pair and the merge of the pairs serve
                                    round robin.
Completions of different slices     Round robin among the slices whose oldest completion no longer waits for
                                    its writes.
APB to core state, reset or sweep   ``apb_slverr``. ID and STATUS answer normally.
APB waiting when ``rst_n`` falls    ``apb_slverr``, except that an access whose answer left the core before
                                    the reset may still end normally, within four ``pclk`` cycles of the fall.
                                    The sweep clears its effect on core state, and host writes and
                                    completions that left before the reset stand.
APB while ``presetn`` is low        Not taken, ``apb_ready`` stays 0.
APB reset, command pending          The command's effect stands and its response is discarded when it
                                    returns. The next access to core state waits until then.
``hw_ready`` held low               Writes, completions and APB accesses of the slices wait. The ingress
                                    stops once the skids are full.
``cpl_ready`` held low              Completions wait in the top and then in the slices. A slice whose
                                    completion queue is full freezes, and the ingress stops behind it.
==================================  ==========================================================================

10 Resets at the ports
======================

No port takes a transfer while the logic behind it is in reset. The behaviour
during and after each reset is given below. The minimum length of each reset
is 100 ns with both clocks running (Block Specification, section 6.5).

====================  ==========================================  =============================================
Ports                 ``rst_n`` low, then sweep                   ``presetn`` low
====================  ==========================================  =============================================
``in_*``              ``in_ready`` = 0 until all sweeps end       unaffected
``desc_*``            ``desc_ready`` = 0 until all sweeps end     unaffected
``hw_*``, ``cpl_*``   valid = 0, writes and completions in        unaffected
                      flight are lost
APB, ID and STATUS    answer, STATUS[0] = 0                       ``apb_ready`` = 0
APB, core state       ``apb_slverr``                              ``apb_ready`` = 0
====================  ==========================================  =============================================

Each reset reaches the port logic through a two-stage synchronizer.
``in_ready``, ``desc_ready``, ``hw_valid`` and ``cpl_valid`` are 0 after the
third ``clk`` edge with ``rst_n`` low, or the fourth where ``rst_n`` falls
inside the setup window of the first, and ``apb_ready`` likewise after the
third or fourth ``pclk`` edge with ``presetn`` low. Up to four transfers taken
after the reset is asserted are lost in it.

After ``rst_n`` rises, ``in_ready`` and ``desc_ready`` stay 0 for at least 256
``clk`` cycles, through the sweeps, and rise within 300, so a beat or
descriptor offered in the first cycle after the reset waits. After
``presetn`` rises, ``apb_ready`` stays 0 for up to three
``pclk`` cycles while the synchronized reset ends, so an access started in the
first cycle waits and then completes normally. The core leaves the ``pclk``
registers untouched, and ``presetn`` leaves contexts, cursors, pages and
traffic untouched.
