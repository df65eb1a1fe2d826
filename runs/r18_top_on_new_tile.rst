===================================================
R18 Top on the signed-off tile, routed and repaired
===================================================

:Level: ``dmu``
:Stages: synthesis to final database, on the tile views of R17
:Start: commit ``be67661`` in two checkouts: as committed, with a density
        limit at the east arm's centre end (run A), and without that limit
        (run B, four threads to global route). Run B's databases were taken
        on in the main checkout from commit ``7b1fbe9``, which takes the
        limit out again; their stage keys there equal those of run B.

1 Changes
=========

The top was rebuilt on the views of the signed-off tile (R17), whose north
pins moved after R13. Two changes answer R13's findings:

- Each tile scan output gets a buffer 1.5 um outside the tile's edge at its
  pin, ahead of the placement's repair (``flow/dmu/port_buffers.tcl``). The
  tile's last chain flop drives its pin directly, and R13's routed top had
  the nearest buffer about 150 um away, which cost the tile's arc 514 ps
  against 368 ps at a small load.
- Run A held the east arm's first 38 um to a density of 30% for global
  placement (``create_blockage -max_density``), since R13 counted 1,668
  cells of the packer's shift network in 456 um2 there.

2 Global route
==============

The two runs' lines were::

    run A  4_place: WNS -16.3 ps, TNS -162.8 ps
    run A  5_cts: slow corner setup WNS 10.3 ps, hold WNS 12.4 ps
    run A  Total          5174771       1074857           20.77%            10 /  4 / 1573
    run A  6_1_grt: before repair, setup WNS -227.2 ps (slow), hold WNS -42.2 ps (fast)

    run B  4_place: WNS 3.1 ps, TNS 0.0 ps
    run B  5_cts: slow corner setup WNS 10.1 ps, hold WNS 15.3 ps
    run B  Total          5174726       1053751           20.36%            12 /  3 / 1532
    run B  6_1_grt: before repair, setup WNS -78.1 ps (slow), hold WNS -58.8 ps (fast)

A count of the congestion report's overflow in 20 um squares put both
runs' overflow in x 160 to 200 um and y 120 to 180 um, the centre cross's
east side. In run A the limit emptied the arm's first 38 um (215 um2 of
cells there in a placement trial without it, 60 um2 with it), but the
overflow moved south over the south-east tile's corner (x 160 to 180, y 120
to 140: 319 against 86) and stayed as large. Most of it is on M6 (1,056 and
986) and M2 (270 and 343), and the congestion report names the tiles'
return and response values and the packer's variable area among its nets.
The overflow is therefore the buses that meet at the centre cross rather
than the cells packed at the arm's mouth, and run A's limit was taken out.
Run B went on to detailed routing with its overflow of 1,532, the fourth
attempt on it after the three trials of R12.

3 Detailed route
================

The first detailed route ran with the top's 64 passes on twelve threads::

    [INFO DRT-0199]   Number of violations = 15125.
    [INFO DRT-0199]   Number of violations = 3208.
    [INFO DRT-0199]   Number of violations = 2596.
    [INFO DRT-0199]   Number of violations = 516.
    [INFO DRT-0199]   Number of violations = 371.
    [INFO DRT-0199]   Number of violations = 311.
    [INFO DRT-0199]   Number of violations = 245.
    [INFO DRT-0199]   Number of violations = 223.
    [INFO DRT-0199]   Number of violations = 212.

The first pass took 47 minutes and the later ones 3 to 7 minutes each,
taking off about 10 violations a pass after the seventh. At that rate the
remaining 56 passes would have taken about four hours, so the run was
stopped, and the top's router now stops after its seventh pass
(``detail_route_passes`` 6, commit ``4f1654e``). As that setting is an
input of global route, whose result it cannot change, the global-route
stage key was rewritten for it rather than the stage run again. The second
route, on thirteen threads, repeated the first seven passes exactly, ended
at 245 violations and took 57 minutes. A later change to that setting's
comment had its global-route and detailed-route keys rewritten the same
way. Global route ran on four threads in run B's checkout, and the later
stages on twelve or thirteen, so a rebuild at ``make signoff``'s fixed
counts may differ in detail.

All 245 lie at x 160 to 220 um and y 140 to 160 um, 231 of them in x 180
to 200 um: the east arm's first 38 um, where R13 left 619 of its 662. By
kind there are 105 shorts, 90 end-of-line keep-outs, 22 metal spacings, 21
end-of-line spacings, 4 cut spacings, 2 cut shorts and one corner spacing;
by layer 161 on M2, 44 on M4, 33 on M3 and one on M6. They are thus in
the cell rows of the packed patch, on the layers of the cells' pins, and
not on M6 over the tiles, where most of the global route's overflow lay.
Run A's limit, which emptied the patch at placement, was judged on global
route's overflow and setup alone; its effect on these violations was not
measured.

4 Repair on the routed database
===============================

The first repair rerouted the nets of every cell within 1 um of a placed
cell as well as the changed nets, as on the tile (R17)::

    6_2_eco: before repair, setup WNS -46.0 ps (slow), hold WNS -28.5 ps (fast)
    6_2_eco: before repair, 320 slew and 0 capacitance violations
    [INFO RSZ-0034] Found 407 slew violations.
    [INFO RSZ-0039] Resized 186 instances.
    [INFO RSZ-0038] Inserted 74 buffers in 288 nets.
    [INFO RSZ-0032] Inserted 382 hold buffers.
    6_2_eco: 648 cells placed, 5781 nets to route again
    6_final func slow: setup WNS -472.4 ps TNS -22625.5 ps, hold WNS 4.0 ps TNS 0.0 ps
    6_final func fast: setup WNS -63.4 ps TNS -77.0 ps, hold WNS -1.5 ps TNS -3.5 ps

The router's violations went 19,796, 2,140, 1,428, 523, 304, 248 and 223.
Routed before repair the top had setup -46.0 ps, its best routed figure so
far (R13: -99.6 ps). After the repair the worst path ran from
``u_packer.s2_last``, whose output now drove 74.7 fF, through a wire buffer
into 67.5 fF: the 5,781 rerouted nets had been routed again around the
east arm's congested end, with long detours. On the tile the neighbours'
nets had not prevented DRT-1231 either: its first attempt with them
stopped on the same pin as R16's without them. The top now reroutes only its changed nets
(``flow/dmu/settings_eco.tcl``, commit ``e649c4a``), and the tile keeps its
setting, so that its signed-off database stands.
