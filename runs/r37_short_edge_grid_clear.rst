=====================================================================
R37 Short-edge spacing on the whole die; grid via stacks taken out
=====================================================================

:Level: ``dmu_tile`` and ``dmu``, revisions A0 and B1
:Stages: both levels rebuilt from an empty build folder; the final stage
         with the grid clearing; the sign-off runs and own checks listed
         below
:Start: commit ``18ee844`` for the layout up to the first final stage,
        ``b8f99c4`` for the final stages and B1 builds used here; the
        rows of the commit that lands this record

1 Why
=====

The A0 top's GDS broke the kit's M3 spacing (18 nm) at three places and
the B1 top's at one, each at a router marker that ``signoff/pending``
listed under the routing check, while the drc check passed M3.S.1. The
flow's KLayout deck, which the drc check runs, judges M1, M2 and M3
spacing by edge length: each of its rules M3.S.1 to M3.S.6 drops every
marker that touches an edge of a length that the rule leaves to another.
M3.S.1 (18 nm) takes no marker that touches an edge of 36 nm or less, and
every wire's end is 18 nm long, so that a gap between a wire end and
another edge, or a gap that reaches a wire's end, is judged by no rule.
The check also reads only some windows of a large die (205 of the top's
1,024 in this record).

Two changes answer it:

- ``scripts/short_edge_space.py`` (``make short-edge-space``) measures
  every pair of M1, M2 and M3 edges of a level's GDS, of any length and
  at any angle, on the whole die and through the tiles, with the pin
  datatype counted as metal as the sign-off command counts it, and fails
  on each gap under 18 nm. Its fault run (``make
  short-edge-space-fault``, in CI) writes two small layouts: one whose
  gaps are all at least 18 nm, with two wire ends 7 nm apart joined by a
  pin, must pass; one with a wire end 9 nm below a landing's side, a wire
  end 12 nm beside it, a corner 10 nm from it and an M2 notch of 14 nm
  in each of two placements of a cell must fail with six M3 gaps and two
  M2 gaps; a missing file and an absent cell must stop it.
- ``flow/common/grid_clear.tcl`` runs in the final stage of each level
  and revision. It runs the router's checker on the filled database and
  takes out each stack from an M2 rail to an M5 strap (V2, V3 and V4 with
  the grid's M3 patch) of a supply net that shares a marker with a signal
  net. The rail keeps its stacks on the other straps and the strap its
  stacks on the other rails. Revision B1 makes its change on the filled
  database as it stands before this step (``6_3_fill.odb``), and its own
  final stage then clears the stacks that its wires leave too close. Its
  fault run (``make grid-clear-fault``) puts a signal wire 10 nm from a
  VSS stack's M3 landing on the routed tile, which must take out that
  stack alone.

2 Run
=====

The machine was new and its build folder empty. In ``/work/main``, with
the build folder under ``/var/cache``, the layout of both levels was
built by the make targets that ``make signoff`` calls: the tile at eight
threads from 03:41 to 04:31, the top at twelve from 04:37 to 06:50, the
XOR and B1 builds as in ``scripts/signoff.sh``. The layout repeats R35 to
the last digit up to the final stage: the tile routes clean; the top's
detailed route ends with 93 violations, its repair rounds place 467 and
53 cells and end with 73 and 62, and the final report reads::

    6_final func slow: setup WNS -81.6 ps TNS -658.9 ps, hold WNS 5.7 ps TNS 0.0 ps
    6_final func fast: setup WNS 68.3 ps TNS 0.0 ps, hold WNS 2.4 ps TNS 0.0 ps

The A0 top's final stage (grid clearing on 231 markers of the router's
checker)::

    6_final: grid_clear: VSS stack (M3,V2,V3,V4) taken out at (174.570, 157.950) um, at a Metal Spacing marker on M3
    6_final: grid_clear: VSS stack (M3,V2,V3,V4) taken out at (179.970, 153.630) um, at a Metal Spacing marker on M3
    6_final: grid_clear: VDD stack (M3,V2,V3,V4) taken out at (185.562, 157.680) um, at a Metal Spacing marker on M4
    6_final: grid_clear: VDD stack (M3,V2,V3,V4) taken out at (174.762, 155.520) um, at a Short marker on M4
    6_final: grid_clear: 4 stacks taken out

A run of the router's checker in a session of its own on the cleared
database found no marker left on a supply net; of the checker's counts,
Metal Spacing on M3 fell from 18 to 16, on M4 from 4 to 3, Short on M4
from 6 to 5 and Lef58EolKeepOut on M3 from 57 to 56. The same trial on
the top's detailed route, before the repair, took out nine stacks and
left no supply marker. The tiles' final stages take out none.

The first final stage of the top took out the stacks before the fill,
and the B1 top was built on that database: its change's detailed route
over the whole die ended with 48 violations, 42 of them in the east arm's
box, where R36's had ended with 9. The final stage was then changed to
take out the stacks after the fill and to write the filled database
before them as ``6_3_fill.odb``, from which B1 now starts. Both levels'
final stages ran again (08:10 to 08:23); their DEFs came out equal byte
for byte to those of the first final stage, so that the A0 layouts did
not change and the A0 runs below, made on the first final stage's files,
stand for them. The B1 builds of both levels then ran again from
``6_3_fill.odb`` (08:18 to 09:20). The B1 top's change route ended with
10 violations, and its final stage took out four stacks::

    6_final: grid_clear: VSS stack (M3,V2,V3,V4) taken out at (185.370, 155.790) um, at a Metal Spacing marker on M4
    6_final: grid_clear: VSS stack (M3,V2,V3,V4) taken out at (185.370, 157.950) um, at a Metal Spacing marker on M3
    6_final: grid_clear: VDD stack (M3,V2,V3,V4) taken out at (185.562, 157.680) um, at a Metal Spacing marker on M4
    6_final: grid_clear: VSS stack (M3,V2,V3,V4) taken out at (185.370, 157.410) um, at a Short marker on M4

Run on this build, each in its own output folder:

- the tile's four sign-off runs, plain (``--record``) and ``--release``
  at A0 and B1: SIGNOFF PASS, setup +6.7 ps, hold +4.9 ps (B1 +4.5 ps);
  the B1 plain run was made again on the second B1 build, and the B1
  release run was made on the first, whose start database held the same
  shapes, since the tile's clearing takes out nothing;
- the tile's floorplan check and its scan shift at A0 and B1, both XORs
  (9 metal and via layers in the tile, 13 at the top), the top's
  floorplan check and the design targets: pass;
- the A0 top's plain run (``--record``), and its drc check again with
  ``--seed 1``, whose windows hold the place of the A0 top's M3 gap;
- the B1 top's plain run (``--record``);
- ``make flat-timing``, ``make flat-timing-b1`` and ``make ir-sum``;
- ``make short-edge-space`` on the four final GDS files, the fault runs of
  the short-edge check and of the grid clearing, and ``make handoff``;
- CI in fresh clones of ``18ee844``, ``b8f99c4`` and ``a2d905b`` (16
  steps passed).

Not run in R37: ``make signoff`` as one command, the top's release runs,
and the top's scan shift and four-state reset simulation. The final stage
moves no cell and no signal wire.

3 Figures
=========

Gaps under 18 nm on M1, M2 and M3 (``make short-edge-space``; the pin
datatype counted as metal):

=============  ======  ======  ==============================================
GDS            M1, M2  M3      Place
=============  ======  ======  ==============================================
tile A0        0       0
tile B1        0       0
top A0         0       1       8.0 nm at (185.913, 155.223) um, the wire ends
                               of ``_18271_`` and ``net7199``
top B1         0       0
=============  ======  ======  ==============================================

The top's sign-off runs:

======================  ===================  ===================
Item                    A0, R36 and R37      B1, R36 and R37
======================  ===================  ===================
router violations       64, 60               9, 4
DRC markers             7, 3                 6, 0
LVS shorts              14, 13               3, 2
trace shorts            33, 32               4, 3
======================  ===================  ===================

Every other figure of both runs equals R36's: setup -79.6 ps (B1
-79.3 ps), hold +2.4 ps (B1 -8.4 ps), the slew misses, IR drop 0.67% on
VDD and 0.57% on VSS, bench and coverage. The plain runs on the rows of
the commit that lands this record, no item unlisted and no row stale::

    SIGNOFF OPEN dmu (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN dmu_b1 (not signed off): 26 passed; open: routing, lvs, slack, electrical; not applicable: antenna, rebuilt, faults, record

The rows were set before the runs: those whose items the grid clearing
mends (A0: ``drc:rule/M4.AUX.3`` and ``drc:rule/M4.S.1``; B1: the
routing items ``Lef58EolKeepOut/M4``, ``Metal_Spacing/M3`` and
``Metal_Spacing/M4`` and both of its DRC rows) were taken out after a
run of the router's checker on each cleared database, and the others'
figures taken from the reports. On the rows as landed, a run of the
routing, drc and lvs checks of each revision again reads each check OPEN
(B1's drc PASS), with no item unlisted and no row stale. B1's routing
markers are
``Short/M2`` (2), ``Short/M4`` (1) and ``Metal_Spacing/M2`` (1, at a
tile's corner), and its LVS shorts ``_10578_`` to ``_17931_`` and
``_16989_`` to ``net11147`` to ``net7193``.

The A0 top's drc check fails on M4.S.2 (2 markers) and V6.S.1-2-3 (1) only, as
does the drc check with ``--seed 1``, whose windows hold the gap of
8.0 nm at (185.913, 155.223) um: the deck's M3.S.1 passes there. Flat
timing repeats R36 at both revisions (A0 setup -76.5 ps, hold -0.9 ps;
B1 -77.1 ps and -8.4 ps), and the IR sum reads 0.872% on VDD and 1.00%
on VSS, as in R36.

4 Findings
==========

- The flow's deck does not judge a gap of M1, M2 or M3 that touches a
  wire's 18 nm end: every rule drops such a marker. The sign-off command
  runs that deck; ``signoff/pending`` holds this as a ``tool:`` row and
  ``make short-edge-space`` stands in for those rules.
- The stream draws a partition's pins on the pin datatype alone, and the
  top's and the tile's wires end inside the pin 7 nm apart (968 places
  at the A0 top). Read with the pin datatype, as the sign-off command
  reads it, these are no gaps.
- Each of the four M3 gaps of R36's layout (three at A0, one at B1) lay
  at a router marker that ``signoff/pending`` already listed: three
  between a signal wire and a grid via stack's landing, mended by taking
  out the stack, and one between two signal wires' ends in the east arm's
  box (A0), which stays.
- Started from the cleared A0 top, the B1 change's route ended with 48
  violations; started from the same database before the clearing, with
  10 (the router's own count), and the sign-off run counts 4 after B1's
  own clearing, against R36's 9.
- Taking out four stacks at each revision leaves the top's IR drop at
  R36's figures.
