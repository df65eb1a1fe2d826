=====================================================================
R33 The top's clock balanced against the tiles' mean insertion
=====================================================================

:Level: ``dmu``, revision A0, on the tile of R30
:Stages: clock arrivals of R30's top after the tree and after routing,
         and of R30's final tile; then the top from its floorplan
:Start: commit ``04c37c9`` (R32's fast view) for the measurements; the run
        on the commit that adds the tile's mean insertion

1 Cause
=======

The flat timing's two hold misses, from the tiles' outputs into the top's
head buffers (fast) and from ``s_codes_tlast`` into ``u_input.lane_last``
(slow), both start on a tile register and end on a top register clocked
later. R30's flat timing at the slow corner counts the input's budget from
``u_tile3/u_lane.u_reorder_buffer.slot_value[415]/CLK`` at 395.1 ps, while
``u_input.lane_last`` is clocked at 468.5 ps.

The clock arrivals of R30's top, slow corner, mean of each register's early
and late arrival, in one session each:

=========================  ==================  ==================
Sinks                      after the tree      after routing
=========================  ==================  ==================
top registers (4,931)      417.7 ps            442.5 ps
tile clock pins            182.6 ps            198.5 ps
=========================  ==================  ==================

The tile's views give its clock tree paths as 195.6 ps (earliest register)
and 258.2 ps (latest) at the slow corner. The tree's balance took the
tiles' registers at the midpoint, 226.9 ps after the pin, so at 409.3 ps,
and left them 7.4 ps early, under half a delay buffer. A session on R30's
final tile gives the mean over its 3,912 registers, nominal as the views
are::

    slow     mean 216.4 ps, median 218.1 ps, 195.6 to 258.2 ps
    fast     mean 133.3 ps, median 133.8 ps, 119.6 to 168.0 ps

The midpoint lies 10.5 ps after the mean at both corners. After routing,
the tiles' registers sit at 198.5 plus 216.4, 414.9 ps, and the top's at
442.5 ps: 10.5 ps from the midpoint, 7.4 ps left by the balance and 9.7 ps
that the routed wires added to the top's tree more than to the tiles' pins.

2 Change
========

The views' session writes the level's mean insertion beside each model
(``flow/common/abstract.tcl``), and the top's tree balances the tiles'
group by it (``flow/dmu/cts.tcl``). Against the top's 417.7 ps the tiles'
group then reads 399.0 ps, 18.7 ps early, and takes one delay buffer.

In R30's routed top the worst setup path from a tile is ``u_tile3``'s
``scan_out[4]`` to the port ``scan_out[19]``, -8.4 ps in the functional
mode; a later tile clock costs such paths as much as it gives the hold
paths. The worst hold paths from the tiles read -11.2 ps at the fast
corner with R32's view, and 38.2 ps at the slow corner.
