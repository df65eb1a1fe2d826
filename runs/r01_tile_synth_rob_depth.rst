=========================================
R01 Tile synthesis and the reorder depth
=========================================

:Level: ``dmu_tile``
:Stage: synthesis (``make synth LEVEL=dmu_tile``)
:Commits: ``a50cc2e`` (``ROB_DEPTH`` 16) and ``fd536ef`` (``ROB_DEPTH`` 12)

1 Cause
=======

The plan sizes the tile at about 21,000 cells with ``ROB_DEPTH`` at 16 and
accepts any depth from 12 to 18. The first synthesis sets the value. Yosys maps
for delay with LVT, RVT and SLVT cells at the slow corner, which gives more
cells than the plan's estimate assumed.

2 Figures
=========

The synthesis report (``build/dmu_tile/reports/synth_cells.txt``) gave the
counts below.

==============  ===========  ============  ===========  ======  ==========
``ROB_DEPTH``   all cells    logic cells   buffers and  flops   SLVT share
                                           ties
==============  ===========  ============  ===========  ======  ==========
16              30,937       27,412        3,525        4,331   29.4%
12              26,201       23,121        3,080        3,806   17.9%
==============  ===========  ============  ===========  ======  ==========

The top, synthesized with the tile as a black box, gave 22,397 cells, of which
20,851 are logic cells and 4,928 flops, against the plan's estimate of 16,000.

Each reorder entry adds about 1,070 logic cells and 131 flops, so depths above
12 only move further from the estimate. Yosys's own cell-area figure for the
standard cells fell from 3,842 um2 to 3,294 um2.

3 Decision
==========

``ROB_DEPTH`` is 12, the accepted value nearest to 21,000 cells. The tile
remains 2,100 logic cells above the estimate and within the limit of 1.5 times
the planned 42,000. Twelve rows in flight still cover the seven cycles that a
hit stays in flight, so the hit rate of one row per cycle holds (workload run:
0.9982 rows per cycle). An isolated miss stays in flight for 16 cycles, so a
miss now stalls the input for about five cycles instead of one.

The bench run ``load_race`` then hung. Its stalled-output step sent 80 rows,
more than the FIFO (64), the output stage (2) and 12 rows in flight can hold.
The step now sends ``ROB_DEPTH`` + 64 rows, and all twelve runs pass at depths
12, 16 and 18.
