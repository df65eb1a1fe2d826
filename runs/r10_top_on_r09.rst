=====================================
R10 make signoff with the tile of R09
=====================================

:Levels: ``dmu_tile`` and ``dmu``
:Command: ``make signoff`` in the working build at commit ``30a1f65``, whose
          tile stages were those of R09 (equal inputs, so only the views were
          written again)
:Threads: eight for the tile, twelve for the top, beside a CI run and the
          trial C of R08
:Start: 08:16

1 Steps
=======

The step lines were::

    signoff: PASS top-synth (38 s)
    signoff: PASS tile-layout (126 s)
    signoff: PASS tile-signoff (992 s)
    signoff: PASS tile-floorplan (17 s)
    signoff: PASS tile-scan (54 s)
    signoff: PASS top-layout (5022 s)
    signoff: PASS top-floorplan (55 s)
    signoff: PASS design-targets (13 s)
    signoff: FAIL flat-timing (416 s)
    signoff: PASS reset-x (99 s)
    signoff: PASS top-scan (454 s)
    signoff: FAIL top-signoff (2516 s)
    signoff: FAIL ir-sum (0 s)
    signoff: 10 passed, 3 failed

2 Top
=====

The top ran on the views of R09's tile with the floorplan of R06::

    4_place: WNS -12.0 ps, TNS -66.9 ps
    5_cts: slow corner setup WNS 10.0 ps, hold WNS 10.6 ps
    5_cts: fast corner setup WNS 101.0 ps, hold WNS 10.0 ps
    Total          2920956       1151065           39.41%            20 / 23 / 95949
    6_1_grt: before repair, setup WNS -245.3 ps (slow), hold WNS -40.6 ps (fast)
    [INFO DRT-0199]   Number of violations = 314782.
    [INFO DRT-0199]   Number of violations = 60523.
    6_final func slow: setup WNS -226.3 ps TNS -18324.2 ps, hold WNS -11.7 ps TNS -35.3 ps
    6_final func fast: setup WNS -26.3 ps TNS -35.2 ps, hold WNS -41.7 ps TNS -6582.5 ps
    6_final func slow: insertion 406.8 to 523.7 ps, spread 116.9 ps over 4931 registers

The tile's sign-off run gave SIGNOFF PASS again, and the floorplan check
passed at both levels.

3 Own checks
============

==========================  =================================================
Check                       Figure
==========================  =================================================
flat timing, func slow      setup -484.3 ps, hold -12.9 ps
flat timing, func fast      setup -171.3 ps, hold -41.7 ps
clk insertion, flat         406.8 to 541.6 ps (595 ps), skew 134.8 ps (100 ps)
ctl_clk insertion, flat     416.8 to 433.0 ps (714 ps), skew 16.3 ps
design targets              SLVT 9.9% (tile) and 6.4% (top) of cells; spares
                            3.19% and 3.17% of cell area, farthest flop 27.5
                            and 28.1 um away
reset-x                     RTL and both final netlists pass
==========================  =================================================

4 Top sign-off
==============

The top's sign-off run ended with::

    SIGNOFF FAIL dmu (not signed off): 22 passed; failed: clocks; open: routing, ir, drc, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The levels check passed on the tile of R09. The clocks check failed on port
skew: 82.6 ps at the slow corner against 47.2 ps, at one of 1,467 port
registers (``table_write_data[116]``, clocked 82.6 ps before the mean),
which passed in R07 and failed in R06; it is back in the pending list. The
open items moved little from R07: setup -226.3 ps (slow, from
``s2_position2`` to the row registers), hold -41.7 ps (fast), 792 slew
misses, IR drop VDD 23.67% and VSS 1.62%, 195 LVS shorts with VDD to VSS
among them, and 21 of 24 DRC rule items. The IR sum was VDD 0.28% + 23.67% =
23.95% and VSS 0.38% + 1.62% = 2.001%.
