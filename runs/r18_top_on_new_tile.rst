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

The second repair rerouted only the changed nets::

    6_2_eco: 648 cells placed, 1278 nets to route again
    eco_run.sh: attempt 1 stopped on u_packer.row_number\[13\]/SI without an access point
    6_2_eco: 648 cells placed, 1283 nets to route again
    [INFO DRT-0267] cpu time = 04:22:43, elapsed time = 00:35:43, memory = 8468.29 (MB), peak = 10278.65 (MB)
    6_final func slow: setup WNS -383.9 ps TNS -20045.7 ps, hold WNS 6.1 ps TNS 0.0 ps
    6_final func fast: setup WNS -60.8 ps TNS -74.1 ps, hold WNS -2.6 ps TNS -6.6 ps
    6_final func slow: insertion 428.8 to 498.7 ps, spread 69.9 ps over 4931 registers

Its first attempt stopped on DRT-1231 in the third pass, and the second,
with that flop's nets added, went 10,602, 942, 653, 365, 300, 285 and 271.
Setup is still far worse than before repair, on the same path. The flop
``u_packer.s2_last`` (x 155.9 um) and the gate it drives, ``_31093_`` (x
226.6 um), stood 70 um apart before repair, and that net met timing. The
repair put a buffer, ``wire11186``, on it at x 179.8 um, 24 um from the
flop, yet the flop now drives 62.2 fF and the buffer 66.6 fF, which is
several hundred micrometres of wire each. The two new nets were routed
again through the east arm's congested end, where the incremental global
route, allowed to overflow, and the detailed router found room only on long
detours. Any net that the repair changes in that patch is routed so, so the
routed database's repair cannot close the top until the patch itself is
relieved at placement. Run A's density limit, which emptied the patch, is
the next attempt to route and judge by its router violations and routed
timing rather than by global route alone.

5 Sign-off and flat figures
===========================

The sign-off run on the repaired top (``signoff run signoff/dmu.toml``,
every check but DRC, which was left out for time) gave::

    SIGNOFF FAIL dmu (not signed off): 21 passed; failed: clocks; open: routing, ir, lvs, slack, electrical; not applicable: antenna; not run: frozen, drc, rebuilt, levels, faults, record

Clocks failed only because a pending row from the old plan still named it:
the tree, its slews and the port skew at every port register pass on the
new plan, where R10 had missed port skew by 35 ps. The function group,
equivalence, gate-level simulation, placement, grid, power, constraints and
exceptions pass. The open items are:

- routing: 271 violations in the east arm's first 38 um;
- slack: setup -383.9 ps at the slow corner (87 endpoints), hold -2.6 ps at
  the fast corner (6 endpoints);
- electrical: 171 slew misses up to 1.253 ns and 4 load misses up to
  65.5 fF, on the detoured nets;
- IR drop: VDD 1.20% and VSS 1.17% against 1%, worst at the east edge
  beside the FIFO macros, where R07 had 21.8%;
- LVS: 23 shorts, on nets that also carry the router's violations.

``make ir-sum`` on this run and R17's tile run passed: VDD 0.20% + 1.20% =
1.41% and VSS 0.43% + 1.17% = 1.60%, each within 2%.

``make flat-timing`` on both final netlists and parasitics gave::

    flat-timing: func slow setup WNS -383.9 ps TNS -20520.3 ps, hold WNS -8.5 ps TNS -8.5 ps
    flat-timing: clk insertion 410.7 to 502.9 ps, skew 92.2 ps over 20587 sinks
    flat-timing: ctl_clk insertion 422.6 to 431.1 ps, skew 8.5 ps over 114 sinks
    flat-timing: func fast setup WNS -37.1 ps TNS -37.1 ps, hold WNS -12.3 ps TNS -804.4 ps

The flat insertion delays and skews meet their targets (595 ps and 714 ps,
skew 100 ps), where R07 had 134.8 ps of skew. Flat hold is -12.3 ps from
``u_tile1/head_value_reg[49]`` into the top's head buffer, 10 ps worse than
the top alone with the tile's fast view. ``make design-targets`` passed,
with the top at 85.0% of its core. ``make scan-shift LEVEL=dmu`` flushed
all 28 chains through the tiles (782, 780, 704 and 111 flops), ``make
reset-x`` on both final netlists passed with 1,099 samples of control
outputs known after reset, and ``make check-floorplan LEVEL=dmu
CHECK_STAGE=6_final`` passed.
