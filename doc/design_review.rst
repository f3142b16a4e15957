.. -----------------------------------------------------------------------------
.. design_review.rst : review findings on the plan and their fixes
.. -----------------------------------------------------------------------------

=======================
Khene-RQP Design Review
=======================

The plan of the block was reviewed against its requirements by working
concrete cases through it, recomputing its budgets and reporting only the
faults that a case could show. Rows R1 to R11 come from the first review and
rows S1 to S5 from a later review of the same plan. Rows M1 to M3 were found
by the protocol models, and rows C1 to C8 by a review of the changes made to
the plan since, worked from the documents and run records alone. A finding
is high where
the case loses or corrupts data, stops a queue or cannot be built, and medium
where it misses a budget or a rate.

1 Findings
==========

The table holds the state after the fixes, which the Block Specification and
the Interface document carry. Rows R8 and S4 are covered by the global routes
of the placed top. Row R10 and the flat timing of R9 still wait for a layout
run, because neither a static IR-drop run nor flat timing of the two levels
exists yet. The other rows are covered by bench
runs, named by their ``+test`` option, and by the Murphi models
``model/murphi/rqp_messages.m`` and ``model/murphi/rqp_pipeline.m``, which
``make model`` runs. The review cases themselves are directed sub-cases of
``+test=review``.

====  ========  ==================================================  ============================================  ==================================
ID    Severity  Failing case                                        Fix                                           Covered by
====  ========  ==================================================  ============================================  ==================================
R1    high      Back-to-back packets of one queue reuse a page row  An entry register per bank, also written by   ``+test=workload``,
                registered before a refill posted page 2, so from   each refill of its queue.                     ``+test=review`` (R1),
                packet 2,049 on all are dropped.                                                                  ``rqp_pipeline.m``
R2    high      Two queues shared a 128x64 row. Queue 4's cursor    One queue per row in every slice macro.       ``+test=review`` (R2),
                write met queue 5's read of the row, which read X,  Configuration runs as a pipeline slot in      ``rqp_pipeline.m``
                and forwarding by queue missed it. Completion rows  order with packets.
                and APB writes had the same flaw.
R3    high      With ``hw_ready`` low for 10 cycles after a         The top counts the writes it holds for each   ``+test=review`` (R3),
                batch's last write and ``cpl_ready`` high, the      slice and holds each completion until they    ``+test=stalls``,
                completion left about 7 cycles ahead of its data.   have left ``hw_*``.                           ``rqp_messages.m``
R4    high      At headroom 2 a 64-byte packet needs two lines and  The tail line takes a cycle of its own with   ``+test=workload`` (both ingress
                the pipeline had no cycle for the second one, so a  an ``in_ready`` bubble. One beat per cycle    figures), ``+test=review`` (R4)
                line was lost.                                      is specified only where lines do not exceed
                                                                    beats.
R5    high      With one 2 KB stride per page, the record retiring  A batch is also sent on a new-page record,    ``+test=review`` (R5),
                page 0 waited in a batch that never filled. The     on a drop for lack of a page and on FLUSH.    ``rqp_messages.m``
                host never posted page 2 and all later packets
                were dropped.
R6    high      After a core reset the page banks kept stale valid  Banks are swept after a core reset and the    ``+test=reset``, ``+test=review``
                bits and post counts, and the top took beats while  ready outputs stay low until all sweeps end.  (R6)
                the slices were still sweeping.                     Initialization clears the page row before
                                                                    the cursor, only while disabled.
R7    high      A slice stall held a packet at dispatch while a     The page mux takes the entry register in      ``+test=review`` (R7),
                refill read changed the SRAM output, so the packet  every cycle but the one after a start beat's  ``+test=stalls``,
                took another queue's page row.                      read.                                         ``rqp_pipeline.m``
R8    high      Four rotated page SRAMs in one row needed 336 um    A taller spine with the SRAMs in its middle   ``flow/check_floorplan.tcl``,
                of a 306 um spine, and the 60 um spine had too few  and a bisection budget, reworked under S4.    runs/top-place-1.rst,
                tracks for the 1,550 wires crossing it.                                                           runs/top-route-1.rst
R9    high      With a registered grant a slice hands over one      The grant stays registered. The merge stages  ``+test=stalls``, ``+test=review``
                more write after ``hw_ready`` falls, and the merge  that take a hand-over get a one-entry skid    (R9), flat timing (not run)
                had no room for it. Taking ``hw_ready`` straight    and stall from ``hw_ready`` inside the top.
                to the slices costs about 650 ps against a 600 ps
                share.
R10   medium    At about 3.3 W/mm2 a split of 1% to a slice and 2%  Split 0.5% to a slice and 2.5% to the top,    ``flow/check_floorplan.tcl``,
                to the top fails. One feed point gives about 5.5%   fed along the M9 straps at 45 um or less for  estimate in runs/top-place-1.rst,
                and feeds along the straps about 2.7%.              each rail.                                    static IR-drop runs (not run)
R11   medium    With one bank per slice, packets to many queues of  Banks interleaved by queue[1:0] behind a      ``+test=workload`` (many-queue
                a slice read the bank every cycle and each refill   page mux.                                     run)
                stalls dispatch (970 per mille at 64 strides per
                page, 500 at two).
S1    high      A packet that opened a new page and then showed a   Claimed strides always leave a record with    ``+test=review`` (S1),
                wrong length was dropped. The only new-page record  the error flag and any new-page mark. Bytes   ``rqp_messages.m``
                was lost, the old page was never retired and the    beyond the length field are not written.
                queue stopped. A short length could also write
                past the page.
S2    high      A write to one half of a completion row met a       Each write writes the whole row, taking the   ``+test=review`` (S2),
                flush's read of the row, which read X. The other    other half from the same slot's read, and     ``rqp_pipeline.m``
                record was too old to be forwarded and went out     forwarding carries whole rows.
                corrupt. The queue-state row lost its context the
                same way.
S3    high      A write held behind a low ``hw_ready`` could reach  INIT and every other slice command complete   ``+test=review`` (S3),
                a page after its queue was disabled and             only after all earlier writes of the slice    ``rqp_messages.m``
                initialized and the page reused, because the        have left ``hw_*``.
                commands completed ahead of the write.
S4    high      The page SRAMs were rotated R90 and R270, which     Macros only R0, MX, MY or R180. The SRAMs     ``flow/check_floorplan.tcl``,
                ASAP7 does not allow. Upright, each blocks M4 over  stand upright in one column, the spine is     runs/top-place-1.rst,
                84 um of the 90 um spine, and M6 alone gives about  112 um high (1,698 tracks at 60%) and the     runs/top-route-1.rst
                1,400 tracks for 1,550 wires.                       die 320.22 x 268.11 um as built.
S5    high      A slice command stalled behind ``hw_ready``         A core-side flag for the outstanding command  ``+test=review`` (S5),
                survives an APB reset, and its late response        survives ``presetn``, and its response is     ``+test=reset``
                answers the next access, so later reads can run     discarded before a new command is sent.
                one behind.
M1    high      INIT of an enabled queue cleared its page row       The top reads the context first and ends an   ``rqp_messages.m``,
                through the descriptor path before the slice        INIT of an enabled queue with slverr,         ``+test=review``
                refused it, leaving an enabled queue with no pages  changing nothing.
                (protocol model).
M2    high      An INIT answer could reach the host before an       Slice command answers wait for every earlier  ``rqp_messages.m``,
                earlier completion of the slice that was held at    completion of the slice to leave ``cpl_*``    ``+test=review``
                ``cpl_*``, so the host freed pages that a later     as well as its writes.
                record named (protocol model).
M3    high      A tail-line hold of only the early stages let the   The tail line holds the whole slice pipeline  ``rqp_pipeline.m``,
                packet ahead leave while the next one decided on a  for one cycle.                                ``+test=directed``
                stale cursor (protocol model).
C1    medium    The spine crossing count left out the page rows     Closed without either change: the top routes  runs/top-route-2.rst,
                that cross the inner SRAMs to reach the page mux,   with no marker, and its tightest gcell asks   runs/top-route-3.rst
                which takes the count over a page SRAM to about     for 123% of what detailed routing can fill.
                1,800 to 2,050 wires against 1,698 tracks at 60%.
C2    medium    The placed block has about 145,000 cells against    Closed. The plan is corrected to 22,000 a     ``check-cells``,
                about 119,000 planned, and the placed top is over   slice and 27,500 at the top, synthesized      runs/rebudget-1.rst
                twice its planned 15,000 cells.                     cells held to 1.5 times it; nothing is added
                                                                    or cut for size.
C3    low       No stated case needs the fourth skid entry, which   Held. The fourth entry absorbs a second       ``+test=stalls``
                costs about 850 cells.                              cycle of ``hw_ready`` low without a freeze,
                                                                    and depth 4 is the legal depth nearest the
                                                                    planned size.
C4    low       The ready outputs fall after the third or fourth    The interface gives the third or fourth edge  ``+test=reset``
                clock edge of ``rst_n``, so up to four transfers,   and up to four transfers.
                not two, are taken and lost.
C5    low       The flow times ``scan_en`` at 1 GHz although it is  Sign-off holds ``scan_en`` at 0 in the        runs/top-route-2.rst
                static in both modes, and its paths were the top's  functional mode; the flow leaves it free so
                only setup misses.                                  that scan-input hold is repaired.
C6    low       Length 0 and short packets met three rules for the  One rule: lines are counted over the bytes    ``+test=directed``
                number of host lines that disagree.                 carried within the length, and none for no
                                                                    byte.
C7    low       The top's IR estimate left out the spine's own      Closed. Measured from the workload's power,   runs/signoff-2.rst
                power, halving the margin shown.                    the drops add to 2.64% of the 3%.
C8    none      The write merge as built was worked through at      None.                                         ``+test=stalls``,
                full rate with stalls and four-entry completion                                                   ``+test=workload``
                holds; no fault was found.
====  ========  ==================================================  ============================================  ==================================
