.. -----------------------------------------------------------------------------
.. tool-rows-1.rst : the top's drc tool rows tried again on release 1.4
.. -----------------------------------------------------------------------------

============================================================================
tool-rows-1: the top's drc rows tried again
============================================================================

What was run
============

``signoff run signoff/rqp_top.toml --only drc`` and the same for
``signoff/rqp_top_eco.toml``, each with its own ``--out`` and ``-j 4``, side
by side, with sign-off command 1.6d, on the layout of release 1.4: the
top's GDS files have the sums of ``release-1.4/MANIFEST.txt``
(``rqp_top/rqp_top.gds`` 9c31f284..., the slice 1a8857ee...). The layout
picture is that of the release, ``release-1.4.png``. No other group was
run; nothing was rebuilt.

Result
======

Both runs ended ``SIGNOFF PARTIAL`` with drc OPEN on the two pending rows
alone, in 1,377 s (``rqp_top``) and 1,378 s (``rqp_top_eco``)::

    OPEN  drc          3 of 5 items passed, 1377 s
            fail rule/M4.S.2: 58 of 'Min. horizontal spacing between M4 : 40nm' at (196.44, 30.02) in rqp_top, ... and 55 more
            fail rule/M4.W.3: 2608 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (194.72, 31.95) in rqp_top, ... and 2605 more
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 179 of the die's 891 windows; --seed draws others

The counts are those of ``release-1.3.1.rst`` and ``release-1.4.rst`` (58 and
2,608), with the same first places as in ``release-1.4/signoff.txt``, and the note still names only the top's
own page SRAMs as black boxes drawn by their LEF pins, not the slices'
register files. The tool's behaviour is unchanged, so the four rows of
``signoff/pending`` stay, and ``check-nested-drc`` still stands in.
