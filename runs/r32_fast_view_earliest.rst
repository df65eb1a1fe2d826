==============================================================
R32 The tile's fast view at the earliest clock-to-output
==============================================================

:Level: ``dmu_tile`` views, read by ``dmu``, revision A0
:Stages: the tile's fast view from R30's final tile, then the top's fast
         timing of R30's final top with each view
:Start: commit ``073e6ae`` with the change to ``flow/common/abstract.tcl``,
        four and three threads

1 Cause
=======

R30 found the tile's fast view 9 ps later than the tile's early path on
``head_value[50]``, and R31 took that for the late path's delay under the
top's derate. A session on R30's final tile at the fast corner gives the
path to ``head_value[50]`` with and without the constraints' derates::

    derated   max 207.9 ps (fall)   min 180.5 ps (rise)
    nominal   max 198.0 ps (fall)   min 190.0 ps (rise)

The view's table gives 199.1 ps (rise) at its smallest load with the
derates or without them. The model writer sets the constraints' derates
aside and builds each output's one arc from the latest arrival at each
edge, so the view is nominal and late. The top then applies its own early
derate, 0.95 times 199.1 ps, and reads 189.2 ps where the flat timing
reads 180.5 ps.

2 Change
========

``flow/common/abstract.tcl`` lowers the fast view's clock-to-output tables
at each output and edge by the latest nominal arrival less the earliest, in
the view's own session. On R30's final tile::

    Abstract: 472 clock-to-output tables lowered to the earliest arrival, by up to 9.4 ps

``head_value[50]`` now reads 191.7 ps (rise) at the smallest load. The
slow and typical views are unchanged.

3 The top with each view
========================

R30's final top (``6_final.odb`` and its SPEF), timed at the fast corner
in the functional mode with each fast view of the tile, in one session
each:

=================  ============  ==========  =====================
Fast view          Hold WNS      Hold TNS    Failing endpoints
=================  ============  ==========  =====================
R30's              -4.2 ps       -117 ps     73
lowered            -11.2 ps      -1,384 ps   269
=================  ============  ==========  =====================

The R30 flat timing read -15.6 ps with a TNS of -2,789 ps. The worst path
is the same in both, from ``u_tile1/head_value[50]`` into
``gen_lane[1].u_head_buffer.entry_value[146]``; the tile's arc on it reads
191.4 ps with R30's view and 184.4 ps with the lowered one. About 4 ps of
the gap to the flat timing remain. The top's repairs after the tree and on
the routed database now see these misses.

4 Run
=====

A ``make signoff`` of ``04c37c9`` started at 03:01 in a separate clone
whose build folder held the tile's stages of the earlier runs. The tile's
stages were taken from that folder and its views written afresh; the top
ran again from its floorplan, since its stages' keys hold the views. The
run was stopped in the top's detailed route, once the clock arrivals of
R33 had been measured, and R33 took its place. No figure of it is
recorded.
