============================================================
R29 Top with its detoured clock nets routed straight, and B1
============================================================

:Level: ``dmu``, revisions A0 and B1
:Stages: the top from global route to its final database and views, on
         copies of R27's build (synthesis to the clock tree, the tile and
         its B1 revision), then the top's sign-off run, the B1 tile and top,
         the B1 top's sign-off run and the project's top-level checks
:Start: trials on commit ``6bd7f79`` with the change of commit ``f56dfee``
        applied, twelve threads; the sign-off runs on commit ``67749bb``,
        whose stage keys equal those of trial R29b

1 Cause
=======

Before R27's repair on the routed database, hold read -51.9 ps at the fast
corner, and the repair placed 701 hold buffers whose nets its incremental
global route then sent round the centre cross's overflow. The worst hold
paths ran from the west arm into the east arm (``queue_valid[6]`` into
``u_packer.s2_position2[20]``, -51.9 ps). After the clock tree, with
placement estimates, no path missed hold at all. The clock arrivals of the
top's registers were read by region from R27's tree database (placement
estimates) and its routed database (extracted parasitics), at the fast
corner, as means over each region's registers:

=============  =========  =====================  ====================
Region         Registers  After the tree (ps)    Routed, R27 (ps)
=============  =========  =====================  ====================
arm_east       927        282.4                  353.7
east_north     285        297.1                  351.3
east_south     308        298.8                  353.3
arm_north      793        284.9                  304.0
arm_south      739        284.1                  304.3
arm_west       369        282.7                  292.1
north_east     655        293.5                  326.3
=============  =========  =====================  ====================

The three regions behind the east hub came out about 70 ps late, the others
10 to 33 ps. The clock path into the east arm showed why: the hub's stage
took 76.3 ps routed against 31.7 ps estimated, and its net
``clknet_arm_east``, with pins 72.0 um apart, was routed over 185.5 um
(89.9 um of it on M7). Two levels of the east arm's tree were some 45 um
longer than their pins' span in the same way. The global route had sent
these clock nets round the centre cross's overflow like any signal net,
while the tree had been balanced on straight wires.

2 Change
========

After global routing, each clock net that drives no register and whose
guides exceed 1.5 times its pins' span plus 10 um gets its pins' box, two
routing cells wider, as its guide (``flow/common/route.tcl``, settings in
``flow/dmu/settings_route.tcl``; the guide procedures moved to
``flow/common/guides.tcl``, shared with the repair). On R27's global route
(identical to the last digit) it took 11 nets::

    6_1_grt: 11 detoured clock nets given their pins' box as guide on M5, M6, M7
    6_1_grt: clock detour clknet_tiles guide 283.3 um, pins' span 124.6 um
    6_1_grt: clock detour clknet_arm_east guide 232.6 um, pins' span 72.0 um
    6_1_grt: clock detour clknet_0_clknet_tap_arm_east guide 128.2 um, pins' span 66.8 um

3 Trials
========

Each trial ran ``make final`` in its own checkout on a copy of R27's build,
so that only global route and the later stages ran again.

- R29a: the box on M4 to M7. The router took ``clknet_arm_east`` straight
  along M4 (70.5 um), through the east arm's box.
- R29b: the box on M5 to M7 (the committed setting). ``clknet_arm_east``
  runs 70.3 um on M6, ``clknet_tiles`` 116.4 um on M6.
- R29c: R29b's routed database, with the repair's detoured nets given
  their pins' box on M5 to M7 (``replace_detour_guides``, R28's second
  trial).
- R29d: a further detailed route of seven passes on R29c's repaired
  database, in a session of its own.
- R29e: R29c with only the detoured nets whose driver's setup slack on the
  global route's estimates fell below 20 ps. That estimate put 78 of the 80
  at 39 to 773 ps of slack, among them the nets that end R29b's worst
  paths, so it does not see the detours, and the trial was stopped before
  its detailed route.

======================================  ========  ========  ========  ========
Figure                                  R27       R29a      R29b      R29c
======================================  ========  ========  ========  ========
Router violations, detailed route       177       270       186       186
Before the repair: setup, slow (ps)     -48.3     -29.7     -32.4     -32.4
Before the repair: hold, fast (ps)      -51.9     -14.6     -9.7      -9.7
Hold buffers of the repair              701       143       113       113
Nets routed again by the repair         1,939     813       760       755
Router violations after the repair      95        136       125       410
Setup after the repair, slow (ps)       -459.3    -129.3    -106.9    -5.4
Hold after the repair, fast (ps)        -2.0      -4.6      -4.2      -0.4
Slew misses, slow (OpenSTA)             220       72        102       21
Top registers' spread, slow (ps)        102.9     50.2      49.3      41.4
======================================  ========  ========  ========  ========

The figures are the flow's own lines (``6_2_eco``, ``6_final func``) and
the slew counts those of the final stage's electrical report, read by hand.
R29d took R29c's 410 violations to 335 in seven passes. In every trial the router's violations lie in the east arm's
box. Counted in 20 um squares, R29b has 121 at x 180 to 200 um, y 140 to
160 um and 4 just north of it; R29c has 317 there, 82 just north,
10 just east and one elsewhere.

After routing (extracted parasitics, fast corner, means by region), the
three east regions read 308.1, 317.4 and 319.4 ps in R29a and 303.7, 312.9
and 314.0 ps in R29b, against 353.7, 351.3 and 353.3 ps in R27, with the
west arm at 290.9 and 290.2 ps. The straight trunk took the east arm's
lateness against the tree's estimate from about 70 ps to 15 to 26 ps.

4 Findings
==========

- The clock detour was the cause of most of the hold repair after routing,
  and through it of the detours of the repair's nets: 143 hold buffers
  instead of 701 and 760 rerouted nets instead of 1,939.
- The remaining setup misses after R29b's repair are the same mechanism on
  fewer nets: ``row_data[460]`` at -106.9 ps runs through the repair's wire
  buffer ``wire11190``, whose net carries 78.4 fF of detoured wire.
- Guides over the pins' box for the repair's detoured nets (R29c) close
  setup nearly (-5.4 ps) but triple the router's violations in the east
  arm's box, as in R28. The committed flow keeps them off and takes R29b.

5 Sign-off of R29b
==================

The committed flow (commit ``67749bb``) was run in R29b's checkout; only
the views were written again, since every stage key equalled R29b's. The
top's sign-off run, without ``--record`` and before the tile's own run in
that build, gave::

    OPEN  electrical   1 of 13 items passed
            fail slew/func/SS: 102 pins over; worst _35961_/B2 0.891 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst _24387_/Y 94.58 fF (at most 92.16)
    OPEN  slack        31 of 36 items passed
            fail setup/func/SS: -0.10687 ns (at least 0), u_packer.gen_area_stage[0].shifted[196]/QN to row_data[460]/D; 17 of 13185 endpoints miss
            fail output_setup/func/SS: -0.008432 ns (at least 0), u_tile3/scan_out[4] to scan_out[19]
            fail setup/func/TT: -0.003014 ns (at least 0), m_rows_tready to u_output_stage.read_pointer[31]/D
            fail hold/func/FF: -0.004235 ns (at least 0), u_tile1/head_value[50] to gen_lane[1].u_head_buffer.entry_value[146]/D; 73 of 13183 endpoints miss
    OPEN  routing      4 of 18 items passed
    PASS  ir           2 of 2 items passed
    OPEN  lvs          6 of 7 items passed
            fail shorts: 20 shorts: VDD to _17826_ to net5509 to net7191, VSS to _17016_, ...
    OPEN  drc          3 of 5 items passed
            fail rule/M4.AUX.3: 8 of 'M4 may not bend' at (185.51, 157.15) in dmu, ...
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (185.86, 157.02) in dmu, ...
    FAIL  levels       0 of 1 items passed
            fail dmu_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       14 of 17 items passed
    SIGNOFF FAIL dmu (not signed off): 23 passed; failed: levels, record; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The two failures are of the run's order rather than of the layout: the
tile's own run had not been made in that build, and without ``--record``
the figures were compared with R27's. Without the tile's run the power
check also took the tile's macro power differently (73.7 mW in all against
R27's 199.6 mW, of which 53.3 mW and 179.1 mW are macros). The tile's run
and the top's run with ``--record`` were then made in the same build
(section 6).

The project's top-level checks on the same build::

    flat_timing: func slow setup WNS -106.9 ps TNS -658.9 ps, hold WNS -10.5 ps TNS -14.4 ps
    flat_timing: func fast setup WNS 58.0 ps TNS 0.0 ps, hold WNS -15.6 ps TNS -2789.2 ps
    flat_timing: shift slow setup WNS 8530.0 ps TNS 0.0 ps, hold WNS -10.5 ps TNS -14.4 ps
    flat_timing: shift fast setup WNS 8755.6 ps TNS 0.0 ps, hold WNS -15.6 ps TNS -2789.1 ps
    flat_timing: clk insertion 400.2 to 466.8 ps, skew 66.6 ps over 20587 sinks
    flat_timing: ctl_clk insertion 410.9 to 420.4 ps, skew 9.6 ps over 114 sinks
    design_targets: dmu PASS
    check_floorplan dmu 6_final.odb: PASS
    netlist: reset-x: PASS 1099 samples of control outputs known after reset
    scan-shift: PASS 28 chains of 782 782 782 782 780 782 782 782 782 780 782 782 782 782 780 782 782 782 782 780 704 704 704 704 704 704 704 111 flops flushed

Flat clk skew meets its 100 ps target for the first time on the new layer
plan (116.0 ps in R27). Flat hold is worse: -15.6 ps at the fast corner
from ``u_tile1/head_value_reg[50]`` into the top's head buffer, and
-10.5 ps at the slow corner from the input ``s_codes_tlast`` into
``u_input.lane_last``, whose budget counts from a register on the
south-east leaves 72 ps before that flop's clock. With ``clknet_tiles``
now routed over 132.8 um instead of 253.1 um, the tiles' clock no longer
arrives late, and the top's repair, with its 3 ps margin, ends at
+3.0 ps on its own estimate.

6 Sign-off runs in order
========================

The tile's run (R27's tile, unchanged) and then the top's run with
``--record`` were made in the same build, each in its own folder::

    SIGNOFF PASS dmu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN dmu (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=199.46 period_ns=0.943 setup_slack_ns=-0.10687 hold_slack_ns=-0.004235 ...

The top's open items are those of ``signoff/pending``, whose top rows now
give R29's figures. ``runs/signoff.csv`` holds the top's new figures
(setup -106.9 ps, hold -4.2 ps, 614,122 um of wire).

7 B1 top with the inverter pair
===============================

``make xor-fault xor LEVEL=dmu`` built the B1 tile and the B1 top on the
A0 databases of the same build. The B1 tile was rebuilt by the ECO flow
from R27's A0 tile, and its abstract equals the A0 one. Change 2 took its
two inverters from cluster 8, beside the clear decode, and the delayed
clear's flop is now ``spare_8_sdfhx1_21``::

    eco: spare_8_nor2x1_7             NOR2x1_ASAP7_75t_L   b1_clear
    eco: spare_8_invx1_8              INVx1_ASAP7_75t_L    b1_clear_late_n
    eco: spare_8_invx1_9              INVx1_ASAP7_75t_L    b1_clear_late
    eco: spare_8_sdfhx1_21            SDFHx1_ASAP7_75t_L   b1_clear_late
    eco: 56 nets to route: ...
    [INFO DRT-0199]   Number of violations = 69.
    xor_gds: PASS, differences on 13 metal and via layers only, 16 s
    eco_gates: PASS change 2: 26 cells, under 30

The B1 sign-off runs, the B1 tile's first::

    SIGNOFF PASS dmu_tile_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL dmu_b1 (not signed off): 25 passed; failed: drc; open: routing, lvs, slack, electrical; not applicable: antenna, rebuilt, faults, record

The B1 top's DRC had no pending row, since R26 and R27 had left no marker;
its 5 markers lie in the east arm's box with the router's violations. The
row was added and the run repeated::

    SIGNOFF OPEN dmu_b1 (not signed off): 25 passed; open: routing, drc, lvs, slack, electrical; not applicable: antenna, rebuilt, faults, record

No hold miss remains at the delayed clear's flop: the sign-off run's 73 hold misses are A0's paths from
``u_tile1`` into the head buffer, and the flow's own timing of the B1 top
(its extraction, fast corner) reads +3.1 ps from
``u_control.write_word[0]`` through the two inverters into
``spare_8_sdfhx1_21``, against -0.55 ps without them in R27. The frozen
table, equivalence with the patched RTL, crossings and the goals (no cell
added, moved or resized, the gate counts) pass. The B1 top's scan shift
through its 28 chains and the four-state reset simulation of the B1 RTL
and netlists pass::

    scan-shift: PASS 28 chains of 782 782 782 782 780 ... 111 flops flushed
    b1 rtl: reset-x: PASS 1130 samples of control outputs known after reset, 31 of STATUS bit 8
    b1 netlist: reset-x: PASS 1130 samples of control outputs known after reset, 31 of STATUS bit 8

8 Noticed and left alone
========================

- ``make eco-b1-synth eco-b1-tile`` depends on the A0 tile's stage rules.
  Once a flow file in the tile's stage keys had changed (here
  ``flow/common/guides.tcl`` and ``flow/common/eco.tcl``), it began to
  route the A0 tile again at the Makefile's default of four threads, and
  was stopped; the B1 synthesis it had already made was used, and the B1
  tile of the XOR step. ``make signoff`` builds the tile first at eight
  threads, so it is not affected.
- The ECO flow's own targets (``flow/eco/eco_flow.mk``) follow file dates,
  not content, so a copied build redoes the B1 tile.
- The repair's session reads ``6_route.spef`` with 1,000 or more warnings
  (STA-1652) on the internal nodes of the ``s_axil_rdata`` port nets, whose
  names equal those of their registers.
- The top's repair reads its changed nets without parasitics (EST-0027), so
  its hold estimate ends at +3.0 ps where sign-off reads -4.2 ps.
