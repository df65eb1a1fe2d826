=====================================================================
R35 Both levels rebuilt; sign-off rows keyed by item
=====================================================================

:Level: ``dmu_tile`` and ``dmu``, revisions A0 and B1
:Stages: every stage of both levels from an empty build folder, then the
         sign-off runs and the project's own checks listed below; the B1
         top's build did not finish
:Start: commit ``3154375`` for the layout, whose stage inputs are those of
        ``f2bebcb`` and of the commit that lands these rows; the checks
        on ``24ce794`` and on the rows of this record

1 Why
=====

Three checks were weaker than the requirements. The tile's CI step ran
the sign-off command's lock, design and bench checks only; the pending
rows of both top revisions were keyed by whole checks (``dmu:slack``,
``dmu:routing`` and so on), so a new miss of any item of those checks
would still have read SIGNOFF OPEN; and no step timed revision B1 flat.
Commit ``f2bebcb`` adds the tile's coverage and mutants to CI and the step
``flat-timing-b1`` to ``make signoff``; this record keys every row by its
failing item.

2 Run
=====

The machine was new and its build folder empty. In a clone with a clean
tree and the build folder under ``/var/cache``, the layout of both levels
was built by the make targets that ``make signoff`` calls (the tile at
eight threads, the top at twelve, the XOR and B1 builds as in
``scripts/signoff.sh``), from 18:28 to 23:49 beside a CI run. The top's
repair took 2 h 38 min, in which single detailed-route workers ran alone
for up to about 30 minutes. The layout repeats R33 to the
last digit: tree step, global route (1,615 overflow), detailed route (93
violations), repair rounds (467 and 53 cells, 73 and 62 violations) and
the final report::

    6_2_eco: round 1 on 6_route, before repair, setup WNS -483.7 ps (slow), hold WNS -20.4 ps (fast)
    6_2_eco: 467 cells placed, 933 nets to route again
    6_2_eco: round 2 on 6_2_eco_r1, before repair, setup WNS -217.4 ps (slow), hold WNS 2.4 ps (fast)
    6_2_eco: 53 cells placed, 109 nets to route again
    6_final func slow: setup WNS -81.6 ps TNS -658.9 ps, hold WNS 5.7 ps TNS 0.0 ps
    6_final func fast: setup WNS 68.3 ps TNS 0.0 ps, hold WNS 2.4 ps TNS 0.0 ps

``make signoff`` itself was not run: with the top's layout ready at 23:49
it would have ended after the session's time. The steps of
``scripts/signoff.sh`` were run one by one on that build instead, each in
its own output folder. Run and passed: the tile's plain and release runs at A0 and B1 (SIGNOFF
PASS, four runs), the tile's floorplan check, its scan shift at A0 and B1,
the top's floorplan check, the design targets, the four-state reset
simulation of the RTL and the A0 netlists, the top's scan shift through
all 28 chains and the IR sum. Run and failed on the open items: the A0
top's plain run (``--record``) and the A0 flat timing. Not run in R35: the top's two
release runs, the B1 top's plain and release runs, ``make handoff``, the
B1 top's scan shift, its four-state reset simulation and the IR sum.

3 Figures
=========

The tile's runs and the A0 top's plain run wrote the figures that
``runs/signoff.csv`` already held: no figure changed. The A0 top against
R33:

==================================  ==================  ==================
Figure                              R33                 R35
==================================  ==================  ==================
Setup, slow                         -79.6 ps (17)       -79.6 ps (17)
Slew misses, slow / typical / fast  32 / 14 / 9         32 / 14 / 9
Router violations                   64                  64
DRC markers                         7                   7
LVS shorts                          14                  14
IR drop, VDD / VSS                  0.67% / 0.57%       0.67% / 0.57%
Flat setup, slow                    -76.5 ps            -76.5 ps
Flat hold, fast / slow              -0.9 / +5.7 ps      -0.9 / +5.7 ps
Flat clk skew                       61.9 ps             61.9 ps
==================================  ==================  ==================

The A0 top's failing items, from its report::

    rules/Short/M2 (26), rules/Short/M3 (4), rules/Short/M4 (5),
    rules/Lef58EolKeepOut/M2 (6), /M3 (3), /M4 (9),
    rules/Lef58SpacingEndOfLine/M2, /M3, /M4 (1 each),
    rules/Metal_Spacing/M2 (1), /M3 (3), /M4 (2),
    rules/Lef58CutSpacingTable/V3 (1), /V6 (1), shorts (33)
    drc: rule/M4.AUX.3 (2), rule/M4.S.1 (2), rule/M4.S.2 (2), rule/V6.S.1-2-3 (1)
    lvs: shorts (14)
    slack: setup/func/SS -73.0 ps (15), output_setup/func/SS -79.6 ps (2)
    electrical: slew/func/SS, slew/shift/SS (32), slew/func/TT, slew/shift/TT (14),
                slew/func/FF, slew/shift/FF (9)

The run read SIGNOFF FAIL: it had been started on a first draft of the
rows, which lacked the routing items, the V6 rule and the shift mode's
slew items. The rows of ``signoff/pending`` were then keyed from its
report, and every failing item has one row and every A0 row one failing
item. A run of the five failing checks on these rows
(``--only routing,drc,lvs,slack,electrical``) read each of them OPEN::

    SIGNOFF PARTIAL dmu (not signed off): 0 passed; open: routing, drc, lvs, slack, electrical

The B1 top's build (``make xor LEVEL=dmu``) was still in its change's
detailed route when the session's time ran out, so neither its sign-off
run nor ``make flat-timing-b1`` ran in R35.

4 Findings
==========

- The layout of both levels repeats exactly from an empty build folder at
  the pinned thread counts, as in R30.
- Keyed by item, the A0 rows number 26 where they were five, and a new
  miss of any item now fails the run.
- The slew misses of the functional mode fail in the shift mode too, on
  the same pins; the whole-check rows had hidden this.
- The check's note on the V6 marker points at the grid's via arrays: it
  advises a wider ``-cut_pitch`` for ``add_pdn_connect``. Not tried.
- In the top's repair, single detailed-route workers ran alone for up to
  about 30 minutes, and the top's layout took about four hours beside a
  CI run.
