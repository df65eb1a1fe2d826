============================
R02 First tile placement
============================

:Level: ``dmu_tile``
:Stage: detailed placement (``make place LEVEL=dmu_tile THREADS=8``)
:Commit: ``c4c4a88``

1 Set-up
========

The core is 137.16 um square, from (5,769 um2 of macros + 4,160 um2 of
expected cells) / 0.53. The four macros sit along the north and west edges with
their pins toward the centre, and the interface pins lie on the east and south
edges near the south-east corner. Scan flops replace every flop after the
floorplan and five chains are stitched by location after global placement.
Eight spare clusters are added after global placement.

2 Results
=========

The placement log and reports gave the figures below, at the slow corner with
ideal clocks, 5% derates and 30 ps of setup uncertainty.

=============================  ===================
Item                           Value
=============================  ===================
setup WNS / TNS                +117.8 ps / 0 ps
utilization                    51% (9,584 um2)
cells (all / logic)            26,948 / 24,177
scan chains                    5, of 778 to 781 flops
spare cells                    8 clusters, 3.46% of cell area
farthest flop from a spare     28.1 um
arbiter pointer loop slack     +398 ps
=============================  ===================

The worst path runs from the returned slot register through the slot decode
to the reorder buffer's value flops::

    return_slot_q[1]/QN (SDFHx1_ASAP7_75t_L)     107.9  107.9 ^
    _40902_/Y (OR4x1_ASAP7_75t_SL)               147.1  393.1 ^
    _40910_/Y (AND3x1_ASAP7_75t_R)               124.1  593.8 ^
    u_lane.u_reorder_buffer.slot_value[1149]/D          771.4 v
    library setup time                           -23.8  889.2

3 Notes
=======

The log line after the scan stage prints WNS -17 ns. It is taken before
repair, with the new scan-enable net still unbuffered, and does not reach the
placed result. Hold was not analysed at this stage. The arbiter loop keeps more
than the 300 ps that respin change 1 needs.
