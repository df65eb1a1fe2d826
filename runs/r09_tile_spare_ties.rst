=======================================
R09 Tile with a tie cell per spare copy
=======================================

:Level: ``dmu_tile``
:Stages: global placement to final database and views
         (``make final views LEVEL=dmu_tile``, ``make abstract``) on eight
         threads, then ``signoff run signoff/dmu_tile.toml`` in full
:Start: the tile of R07 up to its power grid, flow of commit ``9e32925``,
        RTL at commit ``0f5356c``

1 Change
========

In R07 the tile's electrical check failed on 114 slew misses on one spare
cluster's tie net, where one tie cell drove the 250 inputs of five copies.
Each copy of a cluster's recipe now has its own tie cell. Nothing else in the
tile's flow changed; global placement ran again only because the stage's
script gained the top's anchor hook, which the tile does not use.

2 Results
=========

The flow's lines were::

    Spares: 11 clusters, 51 copies in all, 129.4 um2, 3.62% of 3575.6 um2 of cells
    4_place: WNS 139.5 ps, TNS 0.0 ps
    [INFO DRT-0199]   Number of violations = 0.
    6_final func slow: setup WNS 70.6 ps TNS 0.0 ps, hold WNS 26.5 ps TNS 0.0 ps
    6_final func fast: setup WNS 339.7 ps TNS 0.0 ps, hold WNS 3.1 ps TNS 0.0 ps
    6_final func slow: insertion 184.4 to 234.7 ps, spread 50.3 ps over 3908 registers

The sign-off run ended with::

    SIGNOFF PASS dmu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

==========================  ===================================================
Figure                      Value
==========================  ===================================================
setup, slow corner          +70.6 ps
hold, fast corner           +3.1 ps
cell area                   4,050.8 um2, 52.7% of the core with the macros
IR drop                     VDD 0.28%, VSS 0.38% (at most 1% each)
DRC, LVS, router            no violations, no shorts or opens
coverage (own bench)        97.9% of lines, 94.1% of branches
mutants                     96.7% with the tile bench, 83.3% by the design's
                            own bench alone (the release figure)
power                       31.3 mW on the workload run
==========================  ===================================================

The record check passed against the figures of R05 in ``signoff.csv``,
which were not rewritten.

3 What followed
===============

The design-target script (``make design-targets TARGETS_LEVELS=dmu_tile``)
read this database's spares as 1,122 cells in 11 clusters, 3.19% of cell
area, with the farthest flop 27.5 um from a cluster, and 9.9% SLVT cells. The
top was not run on these views in this record; the top of R07 used the views
of R07's tile, which differ only in the spare ties inside the tile.
