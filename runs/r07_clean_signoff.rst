======================================
R07 make signoff from a clean checkout
======================================

:Levels: ``dmu_tile`` and ``dmu``
:Command: ``make signoff`` (``scripts/signoff.sh``) in a fresh clone of
          commit ``641fefb``, with an empty build folder and an empty HOME
:Threads: eight for the tile, twelve for the top
:Start: 04:41, RTL at commit ``0f5356c``

1 Steps
=======

The script laid the tile out beside the top's synthesis, signed the tile off
beside the top's layout, and ran the top's sign-off beside the flat checks.
Its step lines were::

    signoff: PASS top-synth (47 s)
    signoff: PASS tile-layout (4342 s)
    signoff: FAIL tile-signoff (886 s)
    signoff: FAIL tile-floorplan (14 s)
    signoff: PASS tile-scan (60 s)
    signoff: PASS top-layout (5401 s)
    signoff: FAIL top-floorplan (62 s)
    signoff: PASS design-targets (16 s)
    signoff: FAIL flat-timing (375 s)
    signoff: PASS reset-x (76 s)
    signoff: PASS top-scan (646 s)
    signoff: FAIL top-signoff (2908 s)
    signoff: FAIL ir-sum (needs top-signoff)
    signoff: 7 passed, 6 failed

The whole command took three hours and 35 minutes, from 04:41 to 08:16.

The tile's layout took 72 minutes and the top's 90, of which the top's
detailed route took 54 minutes on twelve threads beside the tile's own
detailed route of R09. Three steps failed on faults of the project's own,
each fixed since, one was not run under the script's own rule, and the
rest failed on the top's open items:

- ``tile-signoff``: the electrical check found 114 slew misses at the slow
  corner, all on one spare cluster's tie net. The spares are now sized to
  3.6% at placement, counted in copies and shared over the clusters, so that
  cluster held five copies and its one tie cell drove 250 inputs. Each copy
  now has its own tie cell (commit ``9e32925``), and the tile of R09 passes.
- ``tile-floorplan``: the floorplan check counted filler cells at the final
  database and read 93.9% utilization. It now leaves fillers out and reads
  52.6% on this database (commit ``9e32925``).
- ``top-floorplan``: the check took the reset synchronizer's renamed last
  stage (``core_reset_n``) for a missing scan flop, since a repair buffer and
  the stage's inverter stand ahead of it. The check now follows up to eight
  buffers and inverters, and this database passes (commit ``fb6ff0d``).
- ``ir-sum``: the script ran the IR sum only after a passing or open top
  sign-off run. The sum needs only the two reports, and now runs whatever
  their verdicts; run by hand on this run's reports it gave the figures
  below.

2 Tile
======

The tile followed R05 with more spare cells::

    Spares: 11 clusters, 51 copies in all, 129.4 um2, 3.62% of 3575.6 um2 of cells
    4_place: WNS 139.5 ps, TNS 0.0 ps
    5_cts: slow corner setup WNS 120.0 ps, hold WNS 28.2 ps
    5_cts: fast corner setup WNS 346.4 ps, hold WNS 8.8 ps

Its detailed route ended without violations. The sign-off run passed 27
checks and failed the electrical check as above, with setup +59.9 ps at the
slow corner and hold +0.25 ps at the fast corner; the record check passed
against the figures of R05. The tile's spares came to 3.20% of its final
cell area.

3 Top
=====

The top ran on this tile's views with the floorplan of R06::

    4_place: WNS -18.1 ps, TNS -42.1 ps
    5_cts: slow corner setup WNS 7.7 ps, hold WNS 12.3 ps
    5_cts: fast corner setup WNS 97.8 ps, hold WNS 10.0 ps
    Total          2920979       1149910           39.37%            23 / 22 / 96290
    6_1_grt: before repair, setup WNS -309.7 ps (slow), hold WNS -77.7 ps (fast)
    [INFO DRT-0199]   Number of violations = 316120.
    [INFO DRT-0199]   Number of violations = 65366.
    6_final func slow: setup WNS -251.9 ps TNS -21623.3 ps, hold WNS -21.3 ps TNS -215.6 ps
    6_final func fast: setup WNS -28.8 ps TNS -169.9 ps, hold WNS -61.6 ps TNS -6824.9 ps
    6_final func slow: insertion 410.6 to 507.8 ps, spread 97.2 ps over 4931 registers

These repeat R06 within a few per cent: the overflow of the global route
sets the result, and no number of router passes removes it (R08).

4 Sign-off and own checks
=========================

The top's sign-off run ended with::

    SIGNOFF FAIL dmu (not signed off): 21 passed; failed: clocks, levels; open: routing, ir, drc, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

It failed on two items outside the pending list. The clocks check passed in
full, port skew included, so the pending row for it had to go (it has). The
levels check read the tile's report of this run, which had failed on the
spare ties; the tile of R09 passes. The open items were:

==============  ==========================================================
Check           Figure
==============  ==========================================================
routing         37 of 41 rule items, such as 3,861 V6 cut spacing misses
slack           setup -251.9 ps (slow) from a FIFO macro's read data to the
                output stage's keep entry; output setup -159.3 ps; hold
                -21.3 ps (slow, a scan path) and -61.6 ps (fast, the row
                registers to the FIFO macros' write data)
electrical      740 slew and 18 capacitance misses at the slow corner
ir              VDD 21.76% at (301.6, 301.3) um, VSS 1.62%, against 1% each
lvs             235 shorts, VDD to VSS among them
drc             19 of 22 rule items, such as 400 bent M4 wires
record          the top's figures are not recorded
==============  ==========================================================

The project's scripts gave the figures below, on both levels' final
netlists and parasitics.

==========================  =================================================
Check                       Figure
==========================  =================================================
flat timing, func slow      setup -481.7 ps, hold -21.3 ps
flat timing, func fast      setup -151.6 ps, hold -61.6 ps
flat timing, shift          setup met, hold -21.3 ps (slow), -61.6 ps (fast)
clk insertion, flat         401.0 to 520.6 ps (595 ps), skew 119.6 ps (100 ps)
ctl_clk insertion, flat     422.9 to 441.7 ps (714 ps), skew 18.8 ps
IR drop of both levels      VDD 0.21% + 21.76% = 21.97%, VSS 0.38% + 1.62% =
                            2.003% (2% each)
design targets              SLVT 9.9% (tile) and 6.3% (top) of cells; spares
                            3.20% and 3.18% of cell area, farthest flop 27.5
                            and 27.8 um away; tile utilization 52.6%
floorplan check             passes at both levels with the fixed script
reset-x                     RTL and both final netlists: every control output
                            known after reset (1,099 samples each)
scan shift                  tile's 5 chains and all 28 of the top through the
                            tiles' flops
==========================  =================================================

5 What followed
===============

The three faults of the project's own steps were fixed, and the tile was run
again with a tie cell per spare copy (R09). The top's misses stand in the
pending list with the figures of this run. The top on the views of R09 was
not run in this record.
