======================================================================
R30 ``make signoff`` from a clean checkout with the top's clock guides
======================================================================

:Level: ``dmu_tile`` and ``dmu``, revisions A0 and B1
:Stages: every level from synthesis to sign-off, the B1 layouts of both
         levels, the XOR, the plain and release runs of every level and
         revision, the hand-off views and the project's checks
:Start: the main checkout at commit ``23cf51f`` with a clean tree, on a
        newly installed machine, with ``build/`` linked to an empty cache
        folder, ``make signoff`` (tile on eight threads, top on twelve),
        started at 19:29; HOME was the machine's own, not an empty one

1 The command
=============

R30 is the first ``make signoff`` of the flow with the top's detoured clock
nets given their pins' box as guide (commit ``f56dfee``) and with change 2
of B1 through its inverter pair (commit ``67749bb``). R29 had built the
same top from global route on a copy of R27's build. The run took 3 hours
and 28 minutes (R27: 3 hours and 16 minutes). Its step lines were::

    signoff: PASS top-synth (24 s)
    signoff: PASS tile-layout (2405 s)
    signoff: PASS tile-signoff (377 s)
    signoff: PASS tile-floorplan (7 s)
    signoff: PASS tile-scan (37 s)
    signoff: PASS tile-xor (1012 s)
    signoff: PASS tile-b1-signoff (527 s)
    signoff: PASS tile-b1-scan (60 s)
    signoff: PASS tile-release (389 s)
    signoff: PASS tile-b1-release (384 s)
    signoff: PASS top-layout (5326 s)
    signoff: PASS top-floorplan (48 s)
    signoff: PASS design-targets (8 s)
    signoff: FAIL flat-timing (343 s)
    signoff: PASS reset-x (67 s)
    signoff: PASS top-scan (776 s)
    signoff: PASS top-signoff (2322 s)
    signoff: FAIL top-release (2333 s)
    signoff: PASS top-xor (2671 s)
    signoff: PASS top-b1-synth (94 s)
    signoff: PASS top-b1-scan (442 s)
    signoff: PASS reset-x-b1 (49 s)
    signoff: PASS handoff (1694 s)
    signoff: PASS top-b1-signoff (1985 s)
    signoff: FAIL top-b1-release (1987 s)
    signoff: PASS ir-sum (0 s)
    signoff: 23 passed, 3 failed

The three failed steps are the flat timing and the release runs of both
top revisions, which fail on the top's open items, as in R27. The plain
runs of both top revisions gave SIGNOFF OPEN with every miss on the pending
list, and ``runs/signoff.csv`` came out unchanged: the top's record check
passed 17 of 17 figures against those that R29 wrote.

2 Tile, revisions A0 and B1
===========================

Every tile run gave SIGNOFF PASS with R24's and R27's figures::

    SIGNOFF PASS dmu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.006731 hold_slack_ns=0.004877 ...
    SIGNOFF PASS dmu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (--release)
    SIGNOFF PASS dmu_tile_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dmu_tile_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults    (--release)

3 Top, revision A0
==================

The top's stages repeated R29 to the last digit, from a build that started
empty. The global route kept 1,394 of overflow and gave 11 detoured clock
nets their pins' box, the detailed route ended at 186 violations, and the
repair on the routed database stopped twice on a pin without an access
point (``return_value[233]/SE``, then ``u_output_stage.entry_data[438]/D``)
and completed in its third and last attempt, with 125 violations::

    Total          5140868       1058909           20.60%            11 /  4 / 1394
    6_1_grt: 11 detoured clock nets given their pins' box as guide on M5, M6, M7
    6_2_eco: before repair, setup WNS -32.4 ps (slow), hold WNS -9.7 ps (fast)
    6_2_eco: 376 cells placed, 760 nets to route again
    [INFO DRT-0199]   Number of violations = 125.
    6_final func slow: setup WNS -106.9 ps TNS -657.5 ps, hold WNS 6.0 ps TNS 0.0 ps
    6_final func fast: setup WNS 39.7 ps TNS 0.0 ps, hold WNS -4.2 ps TNS -116.9 ps
    6_final func slow: insertion 417.6 to 466.8 ps, spread 49.3 ps over 4931 registers

R29's repair had needed two attempts. The third attempt is the last that
``flow/common/eco_run.sh`` allows, so a repair that stops once more fails
the stage.

The sign-off run gave SIGNOFF OPEN, and the release run failed on the same
items::

    SIGNOFF OPEN dmu (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.10687 ns (at least 0), u_packer.gen_area_stage[0].shifted[196]/QN to row_data[460]/D; 17 of 13185 endpoints miss
    fail output_setup/func/SS: -0.008432 ns (at least 0), u_tile3/scan_out[4] to scan_out[19]; 1 of 645 endpoints miss
    fail setup/func/TT: -0.003014 ns (at least 0), m_rows_tready to u_output_stage.read_pointer[31]/D; 1 of 13185 endpoints miss
    fail hold/func/FF: -0.004235 ns (at least 0), u_tile1/head_value[50] to gen_lane[1].u_head_buffer.entry_value[146]/D; 73 of 13183 endpoints miss
    fail slew/func/SS: 102 pins over; worst _35961_/B2 0.891 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst _24387_/Y 94.58 fF (at most 92.16)
    fail shorts: 20 shorts: VDD to _17826_ to net5509 to net7191, VSS to _17016_, ...
    SIGNOFF FAIL dmu (not signed off): 25 passed; failed: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults    (--release)

The flat timing, the IR sum and the project's checks gave R29's lines::

    flat-timing: func slow setup WNS -106.9 ps TNS -658.9 ps, hold WNS -10.5 ps TNS -14.4 ps
    flat-timing: clk insertion 400.2 to 466.8 ps, skew 66.6 ps over 20587 sinks
    flat-timing: ctl_clk insertion 410.9 to 420.4 ps, skew 9.6 ps over 114 sinks
    flat-timing: func fast setup WNS 58.0 ps TNS 0.0 ps, hold WNS -15.6 ps TNS -2789.2 ps
    ir_sum: PASS VDD: 0.2047% (dmu_tile) + 0.6731% (dmu) = 0.8779%, at most 2%
    ir_sum: PASS VSS: 0.4311% (dmu_tile) + 0.5716% (dmu) = 1.003%, at most 2%
    scan-shift: PASS 28 chains of 782 782 782 782 780 ... 704 704 111 flops flushed
    netlist: reset-x: PASS 1099 samples of control outputs known after reset

The design targets (SLVT 6.4% of the top's cells, spares 3.17% of its cell
area, no flop beyond 28.1 um of a cluster) and the floorplan checks of both
levels passed.

4 Top, revision B1
==================

The XOR step built the B1 top on twelve threads beside the top's sign-off
runs, and its change's detailed route over the whole die ended at 69
violations, as in R29::

    xor_gds: PASS, differences on 13 metal and via layers only, 19 s
    SIGNOFF OPEN dmu_b1 (not signed off): 25 passed; open: routing, drc, lvs, slack, electrical; not applicable: antenna, rebuilt, faults, record
    fail hold/func/FF: -0.004249 ns (at least 0), u_tile1/head_value[50] to gen_lane[1].u_head_buffer.entry_value[146]/D; 73 of 13186 endpoints miss
    fail shorts: 14 shorts: VDD to net5509, ...
    SIGNOFF FAIL dmu_b1 (not signed off): 26 passed; failed: routing, drc, lvs, slack, electrical; not applicable: antenna, rebuilt, faults    (--release)

The hold misses are A0's paths only; the delayed clear's flop
(``spare_8_sdfhx1_21``) is not among them. The B1 scan shift through all
28 chains and the four-state reset simulation of the B1 RTL and netlists
passed (1,130 samples).

5 Hand-off views
================

``make handoff`` wrote the views of both levels and revisions from this
build in 28 minutes, beside the B1 top's sign-off runs, in
``build/handoff/A0`` and ``build/handoff/B1``, each with its ``SHA256SUMS``
list. They replace release 1.0's views for the flow of this commit.

6 Tile views and flat hold
==========================

On this build the tile's early path to ``head_value[50]`` at the fast
corner, alone with its own constraints and parasitics, was read in a
session of its own::

    head_value_reg[50]/CLK  123.6 ps (early), 141.5 ps (late)
    head_value[50] (out)    180.5 ps (early), 207.9 ps (late)

The tile's fast view gives that arc 199.1 ps at its lightest load of
1.44 fF (``cell_rise``), close to the late path without its 5% derate
(198.0 ps), and one table serves both the early and the late analysis. The top derates
the view's arc early by 5%, to 189.2 ps, so the top reads the tile's
output about 9 ps later than the tile's cells do flat, most of the 11.4 ps
between the top's hold (-4.2 ps) and flat hold (-15.6 ps) on the paths from
``head_value`` into the head buffers. It was measured on this build, and
this run's flow does not allow for it.
