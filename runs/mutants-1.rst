.. -----------------------------------------------------------------------------
.. mutants-1.rst : surviving mutants and the bench cases that kill them
.. -----------------------------------------------------------------------------

=============================================
Mutants 1: survivors of the sign-off draw
=============================================

The mutant groups of the sign-off command left five survivors at both levels
in runs/signoff-1.rst and runs/signoff-2.rst. Each was read against the RTL
and the specification. Two change behaviour that the specification fixes,
and two new cases of the ``corners`` run now kill them. The other three
change no port behaviour that the specification allows to differ. The
groups were run again with the new bench, each level on its own
(``signoff run ... -j 4 --only bench,mutants``).

The verdicts are given below.

=====  =====  ============================================  ===================================
Level  No.    Mutation                                      Verdict
=====  =====  ============================================  ===================================
slice  26     bit 0 of the skid's stall sum inverted        killed by ``buffer_skids_fill``
top    11     refill take dropped from the descriptor       killed by ``descriptor_entry_freed``
              FIFO's full flag
slice  8      write clock of one queue-state register       not observable at the ports
              file inverted
top    12     the bridge's busy flag set where it is        not observable at the ports
              cleared
top    95     reset of the first merge hold's output skid   not observable at the ports
              valid removed
=====  =====  ============================================  ===================================

1. Killed
=========

Mutant 26 makes the slice's write skid one entry shallower: it stalls at four
held lines where the design stalls at five, and loses no data. The freeze
point is fixed by the specification (section 4.4), so the new case holds
``hw_ready`` low, sends one-line packets to one queue of each slice, and
counts what the block takes: 17 lines, held in the ingress register and its
skid, the spine stage, four slice stages, the slice's skid and output
register, the pair, the merge stage, and the output register and its skid.
On the mutant::

    slice 0 took 16 one-line packets while hw_ready was low, expected 17 with every skid full

Mutant 11 drops ``desc_ready`` for one cycle when a descriptor enters a FIFO
of three in the cycle that a refill takes one. The new case starves the
refill of bank 0 so that it is written in the last cycle that section 4.3
allows, and offers the fifth descriptor in the cycle after the refill has
left, when the FIFO holds three and must take it. On the mutant::

    descriptor offered in cycle t + 13 taken in cycle t + 14, with at most three in the FIFO

Both cases pass on the RTL, and with them the slice's draw catches 29 of 30
and the top's 29 of 30 (all) and 19 of 20 (control).

2. Not observable
=================

* Mutant 8 moves the write of one queue-state register file to the falling
  edge, half a cycle earlier, with the same enable, address and data. A read
  on the edge that ends that cycle is the same-row collision that the design
  forwards around (sections 4.3 and 5), so every read returns the same data.
  Only static timing can judge the change.
* Mutant 12 changes the bridge's busy flag only in the first ``pclk`` cycle
  of a wait, where no response toggle can arrive. An access that starts as
  the core reset falls then ends one ``pclk`` cycle earlier with the same
  error and data, and the specification fixes only that outcome (section
  6.3), not the latency. A scratch run over 90 phase steps showed 20 such
  early answers and no other difference.
* Mutant 95 leaves the first merge hold's output valid without its reset.
  ``hw_valid`` is held low during a core reset, so the flag clears within two
  clock edges, well inside the minimum reset of 100 cycles (section 6.5). A
  scratch run showed a stale write only after a one-cycle reset pulse.

3. Not checked
==============

* The new cases use exact counts from the specification (17 lines, cycle
  t + 13); a change of the skid depth, the top's stages or the refill bound
  must change them too.
* The new cases were not run in the four-state simulator.
