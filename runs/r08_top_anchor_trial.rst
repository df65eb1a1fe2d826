=========================================
R08 Top head and packer placement trials
=========================================

:Level: ``dmu``
:Stages: global placement to global route (``make grt LEVEL=dmu``), trial A
         on four threads, B1 and B2 on three, beside the full run of R07
:Start: the tile's views of R05, RTL at commit ``0f5356c``, the flow of
        commit ``641fefb`` with the anchors of ``flow/dmu/anchors.tcl``
        (commit ``5c670ff``); a trial runs again with ``anchor_set`` and
        ``place_density`` set in ``flow/dmu/settings.tcl``

1 Question
==========

The tiles' heads leave at the north and south edges, while the placer of R06
kept the head buffers and the packer at the centre cross (Platypus-DMU design
review, P2). The trials held chosen registers in the north and south channels
for global placement only and asked whether the global route's overflow
falls below the 95,939 of R06.

=====  =========================================================  =============
Trial  Registers held (``anchor_set``) and settings               Registers
=====  =========================================================  =============
R06    none, density 0.62                                         0
A      ``heads``: each lane's head buffer in front of its tile's   2,048
       head pins (44 um wide), each lane pair's first packer
       stages (``s1_value``, pair shifter, ``s1_pair_shift``,
       ``s2_low`` or its twin) between its two lanes
B1     ``heads_rows``: A, and the row registers' upper half at     2,432
       the north-east, their lower variable half at the
       south-east
B2     ``heads`` with a placement density of 0.45                 2,048
=====  =========================================================  =============

2 Results
=========

Setup is at the slow corner, hold at the fast corner. The global route's
figures are before repair, as the top's flow now routes.

=====  ==========  ============  ===========  =========  =========
Trial  4_place     5_cts setup   6_1_grt      6_1_grt    overflow
       WNS (ps)    / hold (ps)   setup (ps)   hold (ps)
=====  ==========  ============  ===========  =========  =========
R06    -23.0       -28.2 / 9.7   -309.9       -78.4      95,939
A      -17.4       +10.2 / 10.0  -327.2       -68.0      117,925
B1     -49.8       -51.3 / 10.0  -311.5       -61.9      160,725
B2     -95.2       -76.8 / 10.0  -421.1       -77.5      145,196
=====  ==========  ============  ===========  =========  =========

The global router's closing lines were::

    A   Total          2920560       1241487           42.51%            32 / 24 / 117925
    B1  Total          2920743       1370627           46.93%            35 / 25 / 160725
    B2  Total          2920770       1277927           43.75%            32 / 25 / 145196

The congestion report of each route was counted by channel with
``flow/dmu/route_trial.tcl`` (``make channel-report``), in the report's own
units, horizontal and vertical:

==================  ============  ============  ============  ============
Channel             R06           A             B1            B2
==================  ============  ============  ============  ============
north               0 / 0         1,513 / 0     4,124 / 0     1,479 / 0
south               1 / 8         1,798 / 29    2,566 / 64    1,245 / 60
east                1 / 734       0 / 509       2 / 1,063     1 / 500
centre arm, E-W     4,053 / 0     3,220 / 0     483 / 0       800 / 1
centre arm, N-S     0 / 1,729     1 / 1,351     9 / 1,745     2 / 3,173
over the tiles      12,776 /      11,886 /      12,930 /      11,040 /
                    11,170        11,405        12,058        14,847
==================  ============  ============  ============  ============

The placement and congestion pictures of trial A are
``doc/images/dmu_anchors_placed.png`` and
``doc/images/dmu_anchors_congestion.png``.

3 Diagnosis
===========

Holding the heads' registers in the north and south channels moved the
overflow out of the centre arm's east-west part and into those channels, but
did not lower the total. The packer's third stage (the 384-bit shifter of the
high pair past the low pair) and the row registers stayed in the east arm
beside the centre in trial A, between the two pairs and the FIFO macros, and
that spot remained the worst one in the picture. Holding the row registers by
FIFO half (B1) pulled the shifter into the northern half of the centre arm's
north-south part, beside the north channel, which then overflowed most. A lower density (B2) spread the cells over more of each
narrow channel and lengthened their wires.

In every trial about 22,000 to 26,000 units of overflow stand over the tiles,
where only M7 runs and only north to south. These are wires that the router
took across the tiles because the channels around them were full, and they do
not move with the head and packer placement. The global route of R07, with
the placement of R06, was read net by net with
``scripts/guides_over_tiles.tcl``: 633 of its 29,694 routed nets have
east-west guides over a tile (6,255 guides), and most serve the row::

    guides_over_tiles: u_packer                           141 nets   1572 guides
    guides_over_tiles: unnamed                            152 nets   1785 guides
    guides_over_tiles: tile_pin                           106 nets   1188 guides
    guides_over_tiles: u_row_fifo                          89 nets    868 guides
    guides_over_tiles: return_                             92 nets    296 guides
    guides_over_tiles: row_data                            43 nets    491 guides

(the unnamed nets join only gates, and the tile-pin nets only a tile and
gates). The channels' horizontal capacity (section 9.4 of the Platypus-DMU specification, 497 usable tracks a
channel) is what sets the overflow, as review items R4 and P3 foresaw.

4 Trial C, a higher density
===========================

Since the lower density of B2 lengthened the wires, trial C placed the top
without anchors at a density of 0.75 (flow of commit ``23dc212`` with that
setting, the tile's views of R09, three threads), against R07 at 0.62:

==================  ===================  ===================
Figure              R07 (0.62)           C (0.75)
==================  ===================  ===================
4_place WNS         -18.1 ps             -54.2 ps
5_cts setup / hold  +7.7 / +10.0 ps      +10.9 / +10.0 ps
6_1_grt setup       -309.7 ps            -216.5 ps
6_1_grt hold        -77.7 ps             -63.9 ps
overflow            96,290               99,348
centre arm, E-W     3,810 / 0            3,617 / 0
centre arm, N-S     0 / 1,623            0 / 914
east                0 / 673              0 / 777
over the tiles      12,703 / 11,137      11,907 / 11,258
==================  ===================  ===================

The denser placement shortened the worst paths at global route by 93 ps and
eased the centre arm's north-south part, but the total overflow stayed
within 3% of R07's, again set by the wires over the tiles.

5 What followed
===============

The top keeps the placement of R06 (``anchor_set none``, density 0.62), and
the anchors stay in the flow for later trials. The next candidates are more
horizontal capacity over the tiles (tile signals kept to M5, so that the
tile's abstract can leave M6 open between its supply straps) and fewer wires
across the centre (the crossing of review item P3). Both change the tile or
the specification and were not tried here.
