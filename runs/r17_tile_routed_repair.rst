========================================
R17 Tile repaired on its routed database
========================================

:Level: ``dmu_tile``
:Stages: routed-database repair to final database, views, abstract and
         sign-off run, on eight threads
:Start: commit ``be67661``, on the routed database of R16 (its stages up to
        detailed route have the same inputs at this commit)

1 Change
========

The repair stage stopped twice on R16's routed tile (GRT-0116, then
DRT-1231 at ``u_lane.u_reorder_buffer.slot_length[42]/SE``). It now works as
follows (commit ``be67661``):

- slew and load are repaired first, with a 10% margin, since sign-off had
  found 43 slew misses and one load miss on the routed tile;
- every cell that keeps its master is locked around detailed placement, so
  that only new and resized cells move and the finished wires of the rest
  stay valid;
- the nets of every cell within 1 um of a new or moved cell, in its row and
  the rows either side, are routed again with the changed nets;
- a pin that still ends the session without an access point has its cell's
  nets added to the rerouted nets, and the stage runs again, at most three
  times (``flow/common/eco_run.sh``).

2 Results
=========

The stage's lines were::

    6_2_eco: before repair, setup WNS 6.7 ps (slow), hold WNS -8.9 ps (fast)
    6_2_eco: before repair, 44 slew and 0 capacitance violations
    [INFO RSZ-0038] Inserted 15 buffers in 11 nets.
    [INFO RSZ-0032] Inserted 26 hold buffers.
    6_2_eco: 41 cells placed, 360 nets to route again
    [ERROR DRT-1231] Pin u_lane.u_reorder_buffer.slot_length\[42\]/SE does not have access point
    eco_run.sh: attempt 1 stopped on u_lane.u_reorder_buffer.slot_length\[42\]/SE without an access point
    6_2_eco: 41 cells placed, 365 nets to route again
    [INFO DRT-0267] cpu time = 00:53:16, elapsed time = 00:09:27, memory = 7308.01 (MB), peak = 8255.65 (MB)
    6_2_eco: database written

The neighbours' nets did not spare the first attempt the same error on the
same pin, which lies on the scan-enable net. With that flop's five nets
routed again, the second attempt's router went from 1,049 violations to 0
in nine passes (1,049, 68, 47, 21, 14, 9, 3, 3, 0). The stage took 22
minutes with both attempts.

The final database's reports were::

    6_final func slow: setup WNS 6.7 ps TNS 0.0 ps, hold WNS 15.6 ps TNS 0.0 ps
    6_final func fast: setup WNS 301.3 ps TNS 0.0 ps, hold WNS 4.7 ps TNS 0.0 ps
    6_final func slow: insertion 208.4 to 243.5 ps, spread 35.2 ps over 3908 registers
    6_final shift slow: setup WNS 9063.7 ps TNS 0.0 ps, hold WNS 15.6 ps TNS 0.0 ps

The sign-off run on it (``signoff run signoff/dmu_tile.toml --record``)
passed every check except slack and electrical, which failed only because
the pending rows of R16 still named them. Its figures were setup +6.7 ps,
hold +4.9 ps, 4,064.1 um2 of cells and 31.4 mW. With the two rows removed,
the run was repeated for SIGNOFF PASS (section 3).

Setup keeps 6.7 ps at the return-slot register into the reorder buffer's
slot values, as before repair. Hold keeps 4.9 ps, within the 4 to 6 ps that
flat timing takes from a flop inside the tile, so the flat check decides
whether it holds at the top.

3 Sign-off
==========

The repeated run, with the tile's pending rows removed, gave::

    SIGNOFF PASS dmu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, recorded in ``runs/signoff.csv``, are the same as those of the
first run: setup +6.7 ps, hold +4.9 ps, 4,064.1 um2 of cells, 240,090 um of
wire and 31.4 mW. The DRC check passed in 668 s. The tile is signed off on
the new layer plan, and its abstract for the top was written from this
database (``make abstract``).
