.. -----------------------------------------------------------------------------
.. README.rst : run table of both levels
.. -----------------------------------------------------------------------------

============================================================================
Run record
============================================================================

Each run that decided something has a record beside this table, with its
paths, diagnosis, fix and the figures before and after. Slack is at the slow
corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold,
with 5% OCV and the specification's uncertainty. Figures before the clock
tree use ideal clocks. Every figure that rests on the register files' or the
page SRAMs' typical-only timing view is an estimate.

The table below lists the runs in order.

Run
synth-1
slice-place-1
slice-route-1
top-place-0
top-place-1
top-route-1
============================================================================

The records are:

* ``synth-1.rst``: first synthesis of both levels and the choice of
  ``SKID_DEPTH``.
* ``slice-place-1.rst``: the slice's first placement.
* ``slice-route-1.rst``: the slice from placement to GDS and views.
* ``top-place-0.rst``: the top's first placement on a stand-in abstract.
* ``top-place-1.rst``: the top's scan, placement and clock tree on the slice's views.
* ``top-route-1.rst``: the top's first routing run, stopped in repair.
