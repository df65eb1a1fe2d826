===================================
R19 B1 tile on the routed A0 tile
===================================

:Level: ``dmu_tile``, revision B1
:Stages: ``make eco-b1-tile`` and ``make eco-b1-synth`` on two threads,
         then the B1 tile's sign-off and release runs and the XOR
:Start: commits ``be67661`` to ``25f335a``, on R17's final tile

1 Change
========

Change 1 (specification, section 12.2) rewires the spare cells of every
tile's bank arbiter so that a full lane queue wins ahead of round-robin
order. The stage takes the spares of cluster 0 and routes the touched nets
on R17's routed tile, with every other wire kept.

2 Results
=========

The stage's lines were::

    eco: change 1 moved 16 arbiter pins, 4 blocked-term pins and 4 empty-test pins
    eco: 38 nets to route: spare_0_low2, _00060_, ...
    [INFO DRT-0199]   Number of violations = 203.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    eco: database written
    6_final: 30221 cells, 24243 logic, 9.9% SLVT

The router took 29 minutes on two threads and left no violation. The
first sign-off run failed the frozen check on M1 to M5 and V1 to V4, since
the B1 configurations listed every routing layer as frozen, which a
metal-only change cannot keep. With no routing layer listed and the base
layers held by ``base_layers`` (commit ``4b99efb``) the run gave::

    SIGNOFF PASS dmu_tile_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are recorded in ``runs/signoff.csv``: no cell added, removed,
moved or resized, 45 nets rerouted, setup +6.7 ps, hold +4.5 ps, every
output, register, clock, reset and macro input proved equal to the patched
RTL's synthesis, 30 of 30 mutants and 19 of 20 control mutants caught, and
no router or DRC violation. ``signoff run --release`` on the same files
gave SIGNOFF PASS with 30 checks passed.

``make xor LEVEL=dmu_tile`` compared the B1 stream with R17's and passed,
with differences on M1 to M5 and V1 to V4 only, all within x 62 to 90 um
and y 6 to 27 um.
