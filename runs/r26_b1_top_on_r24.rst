=====================================================
R26 B1 top on the A0 top of R24, sign-off and hand-off
=====================================================

:Level: ``dmu``, revision B1
:Stages: the B1 change on the routed A0 top, its GDS, the XOR, the B1 top's
         sign-off run and its recorded figures, the hand-off views of both
         revisions
:Start: commit ``50526ff`` on the build folder of R24, which holds R24's
        routed A0 top and its B1 tile; the change on twelve threads

1 Change on the routed A0 top
=============================

R24 stopped while its XOR step was routing the B1 top on the ECO flow's two
threads. Commit ``50526ff`` pins the top's change at twelve threads, the
count of its A0 layout, and the tile's at two as before. On R24's build the
change rewired 24 spare cells and routed the 54 touched nets. Its detailed
route runs over the whole die, so it met A0's 95 violations in the east
arm's box as well, and left 3 after seven passes::

    b1_start: 428901 cells, 421118 logic, 1.9% SLVT
    eco: 54 nets to route: spare_0_low1, _00476_, _00475_, ...
    [INFO DRT-0199]   Number of violations = 449.
    [INFO DRT-0199]   Number of violations = 100.
    [INFO DRT-0199]   Number of violations = 100.
    [INFO DRT-0199]   Number of violations = 76.
    [INFO DRT-0199]   Number of violations = 73.
    [INFO DRT-0199]   Number of violations = 73.
    [INFO DRT-0199]   Number of violations = 3.
    6_final: 29910 cells, 22127 logic, 6.3% SLVT

The pass counts equal those that R24's two-thread run had reached. The
stage took 60 minutes beside R25's tile layout, 56 of them in the router.
The XOR of the B1 top against A0 passed::

    xor_gds: ALLOWED 30/0 M3 metal: A not B 18.2244 um2, B not A 20.5852 um2, ...
    xor_gds: ALLOWED 70/0 M7 metal: A not B 2.5507 um2, B not A 6.9354 um2, ...
    xor_gds: PASS, differences on 13 metal and via layers only, 25 s

2 Sign-off
==========

The first sign-off run stopped every timing check on a missing file,
``build/b1/dmu_tile/views/dmu_tile_slow.lib``. The B1 top's configuration
reads the B1 tile's views, which only ``make eco-b1-tile`` writes, and
``make signoff`` did not run it (fixed in commit ``cd833f4``). With the
views written, the run took 87 minutes, most of it in DRC::

    FAIL  routing      4 of 7 items passed
            fail rules/Short/M2: 2 ...: _17364_ and _17944_ at 185.445 156.825 um, _17942_ and _17944_ at 185.468 157.293 um
    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: _17364_ to _17942_ to _17944_
    FAIL  slack        30 of 36 items passed
            fail setup/func/SS: -0.46237 ns (at least 0), u_packer.s1_pair_shift[4]/QN to u_packer.s2_low[116]/D; 141 of 13188 endpoints miss
            fail hold/func/FF: -0.00055 ns (at least 0), u_control.write_word[0]/QN to spare_8_sdfhx1_20/D; 2 of 13186 endpoints miss
    PASS  drc          3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for dmu_b1: run once with --record, and commit it
    SIGNOFF FAIL dmu_b1 (not signed off): 26 passed; failed: routing, lvs, slack, electrical, record; not applicable: antenna, rebuilt, faults

The table compares the two revisions of the top.

======================  ==================  ==================
Figure                  A0 (R24)            B1 (R26)
======================  ==================  ==================
Router violations       95                  3
DRC markers             5                   0
LVS shorts              14                  1
Setup, slow             -459.3 ps           -462.4 ps
Hold, fast              -2.0 ps             -0.55 ps
Slew misses, slow       220                 224
Cells added or moved    none                none
======================  ==================  ==================

The equivalence of the layout with the patched RTL, the frozen table
(ports, clock tree, placement, base layers, pins, pin order and outline),
the bench on the B1 netlist and the IR drop pass. The one new miss is a
hold miss of 0.55 ps at the fast corner into ``spare_8_sdfhx1_20``, the
flop of change 2 that holds the strobe's first core cycle, from the
control block's ``u_control.write_word[0]``. A metal-only change cannot
add a delay cell there. Two spare inverters in series on its D input
would stay inside the change's 30 gates (24 now), and are the next
change to the B1 script. The other misses are A0's, on fewer nets.

The B1 top's configuration had no row in ``runs/signoff.csv``. The run
``signoff run signoff/dmu_b1.toml --record --only
bench,size,placement,routing,power,slack,exceptions,constrained`` on the
same build wrote its 15 figures in 7 minutes, and ``make signoff`` now runs
the plain B1 runs with ``--record``. The B1 top's open items are on the
pending list with these figures.

3 Hand-off views
================

``make handoff`` on this build wrote the eleven views of each level for
A0 in 44 minutes and for B1 in 60 minutes, on two threads at a low priority
beside R25's top layout, and a ``SHA256SUMS`` list in each revision's
folder. The LEF views of both levels are the same file at A0 and B1
(``cmp``), as a metal-only change must leave them.

4 Not run
=========

The B1 top's release run and the flat timing of B1 were not run on this
build. Its figures are to be repeated by ``make signoff`` from a clean
checkout (R25).
