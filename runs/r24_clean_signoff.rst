======================================================
R24 ``make signoff`` from a clean checkout, release runs
======================================================

:Level: ``dmu_tile`` and ``dmu``, revisions A0 and B1
:Stages: every level from synthesis to sign-off, the B1 layouts, the XOR,
         the release runs, the hand-off views and the project's checks
:Start: a fresh clone of commit ``143d39f`` with an empty build folder,
        ``make signoff`` (tile on eight threads, top on twelve), started at
        20:04

1 The command
=============

``make signoff`` ran ``scripts/signoff.sh`` in a fresh clone, with its
build folder linked to an empty folder. Commit ``143d39f`` changed only the
script's schedule before the run: the top's plain and release runs, and
those of its B1 revision, now run side by side, and the plain runs write
``runs/signoff.csv`` (``--record``). Its step lines were::

    signoff: PASS top-synth (30 s)
    signoff: PASS tile-layout (4300 s)
    signoff: PASS tile-signoff (562 s)
    signoff: PASS tile-floorplan (15 s)
    signoff: PASS tile-scan (60 s)
    signoff: PASS tile-xor (1788 s)
    signoff: PASS tile-b1-signoff (853 s)
    signoff: PASS tile-release (613 s)
    signoff: PASS tile-b1-release (571 s)
    signoff: PASS top-layout (8899 s)
    signoff: PASS top-floorplan (92 s)
    signoff: PASS design-targets (23 s)
    signoff: FAIL flat-timing (517 s)
    signoff: PASS reset-x (107 s)
    signoff: PASS top-scan (563 s)
    signoff: FAIL top-signoff (3932 s)
    signoff: FAIL top-release (3933 s)

The top's B1 steps (its XOR, which builds the B1 top first, and the B1
sign-off and release runs), the hand-off views and the IR sum follow in
section 4.

2 Tile, revisions A0 and B1
===========================

The tile ran from synthesis to its views in 72 minutes on eight threads
beside the top's synthesis. Its repair on the routed database stopped once
on a pin without an access point
(``u_lane.u_reorder_buffer.slot_length[42]/SE``), as in R23, and routed
clean in its second attempt. Every tile run gave SIGNOFF PASS::

    SIGNOFF PASS dmu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.006731 hold_slack_ns=0.004877 ...
    SIGNOFF PASS dmu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (--release)
    SIGNOFF PASS dmu_tile_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.006731 hold_slack_ns=0.004451 ...
    SIGNOFF PASS dmu_tile_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults (--release)
    xor_gds: PASS, differences on 9 metal and via layers only, 7 s

These are R17's and R19's figures to the last digit: setup +6.7 ps, hold
+4.9 ps (B1 +4.5 ps), IR drop 0.43% on VSS. The release runs count only
the bench that the tile's design file names, and pass the mutant bars with
it (30 of 30, 19 of 20). The tile's scan shift flushes its five chains,
and its floorplan and design targets pass (SLVT 9.9% of cells, spares
3.18% of cell area, no flop beyond 28.0 um of a cluster, utilization
52.6%).

3 Top, revision A0
==================

The top repeated R23's run S8m to global route, as the same commit's
settings on twelve threads::

    4_place: WNS 3.1 ps, TNS 0.0 ps
    5_cts: slow corner setup WNS 10.1 ps, hold WNS 16.4 ps
    Total          5140868       1058909           20.60%            11 /  4 / 1394
    6_1_grt: slow corner setup WNS -85.9 ps, hold WNS -46.8 ps

The overflow lies on M6 (821), M2 (305) and M4 (237). Seven passes of
detailed routing (48 minutes beside the tile's sign-off runs)::

    [INFO DRT-0199]   Number of violations = 15903.
    [INFO DRT-0199]   Number of violations = 3366.
    [INFO DRT-0199]   Number of violations = 2944.
    [INFO DRT-0199]   Number of violations = 683.
    [INFO DRT-0199]   Number of violations = 420.
    [INFO DRT-0199]   Number of violations = 272.
    [INFO DRT-0199]   Number of violations = 177.

177 is the best routed figure on the new layer plan (R18 245, R22 392, S8
340). Counted in 4 um squares, 166 of them lie at x 184 to 188 um and y 152
to 160 um, the box that held 195 of S8's; 95 are on M2, 42 on M3 and 31 on
M4. With the spare clusters kept out of the arm, the box holds no spare
cell, yet 221 cells of the packer's second stage stand in its 5.5 um by
9 um: the OA21, OA211, AO21 and AO221 gates and NOR2 selectors that feed
``u_packer.s2_low``, seven of its flops and a clock leaf buffer. The
violations are therefore the pin density of that logic cone, padded as it
is, rather than the spare cells.

The repair on the routed database::

    6_2_eco: before repair, setup WNS -48.3 ps (slow), hold WNS -51.9 ps (fast)
    6_2_eco: before repair, 259 slew and 0 capacitance violations
    [INFO RSZ-0039] Resized 179 instances.
    [INFO RSZ-0038] Inserted 77 buffers in 287 nets.
    [INFO RSZ-0032] Inserted 701 hold buffers.
    eco_run.sh: attempt 1 stopped on u_output_stage.entry_data\[553\]/SI without an access point
    6_2_eco: 1 cells padded for pin access
    6_2_eco: 991 cells placed, 1939 nets to route again
    [INFO DRT-0199]   Number of violations = 12051.
    ...
    [INFO DRT-0199]   Number of violations = 95.
    6_final func slow: setup WNS -459.3 ps TNS -17547.9 ps, hold WNS 6.1 ps TNS 0.0 ps
    6_final func fast: setup WNS -110.3 ps TNS -253.1 ps, hold WNS -2.0 ps TNS -2.0 ps
    6_final func slow: insertion 419.1 to 522.1 ps, spread 102.9 ps over 4931 registers

The padding of a cell named by a stopped attempt (commit ``9b6f343``) ran
here for the first time, and the second attempt completed in 27 minutes.
The router's violations fell from 177 to 95, the lowest on the new plan.
Setup, -48.3 ps before the repair, is -459.3 ps after it, on the pattern of
R18: the worst path runs from ``u_packer.s1_pair_shift[4]`` to
``u_packer.s2_low[116]`` through ``wire11158``, a wire buffer of the repair
that drives 102.0 fF (753 ps on that one wire). The nets that the repair
changes around the east arm's congested box are routed again on long
detours, and the repair does not see them, since it runs before their
routing.

The top's sign-off run and its release run went side by side, each in
its own folder, and took 65 minutes::

    SIGNOFF FAIL dmu (not signed off): 23 passed; failed: ir, record; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults
    figures: ... die_area_um2=97419 ... power_mw=199.64 period_ns=0.943 setup_slack_ns=-0.45933 hold_slack_ns=-0.002029 ...
    SIGNOFF FAIL dmu (not signed off): 23 passed; failed: routing, ir, drc, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults    (--release)

The misses are those that the pending list named: routing (95 violations
in 17 of 21 rule items), slack, electrical (220 slew and 7 capacitance
misses at the slow corner), DRC (5 markers of the kit's deck: M4.AUX.3
twice, M5.S.2 twice, V4.S.1-2-3 once, at x 185.5 to 186.1 um and y 155.5 to
156.6 um) and LVS (14 shorts, VDD to ``net6012`` among them). The two
failures are of the pending list itself: its IR row stood over a check that
now passes (VDD 0.67%, VSS 0.57%, against 1%, with the grid of commit
``eec29e1``), and its record row over a check that ``--record`` leaves
unjudged. The release run fails on every open item, as it must. Both are
among the steps that failed, and so is the flat timing::

    flat_timing: func slow setup WNS -459.3 ps TNS -18979.1 ps, hold WNS 5.9 ps
    flat_timing: clk insertion 406.1 to 522.1 ps, skew 116.0 ps over 20587 sinks
    flat_timing: ctl_clk insertion 412.1 to 421.5 ps, skew 9.4 ps over 114 sinks
    flat_timing: func fast setup WNS -92.6 ps TNS -217.8 ps, hold WNS -4.7 ps TNS -42.7 ps
    flat_timing: shift slow setup WNS 8526.4 ps, hold WNS 5.9 ps
    flat_timing: shift fast setup WNS 8753.3 ps, hold WNS -4.7 ps

Flat hold misses by 4.7 ps from ``u_tile2/request_entry_reg[3]`` into the
top's ``queue_entry[23]``; the top alone, with the tile's fast view, reads
its worst hold as -2.0 ps at another endpoint. The clk skew,
116.0 ps against 100 ps, runs from a tile register at 406.1 ps to
``row_data[137]`` in the east arm at 522.1 ps; the top's registers read
377.3 to 464.8 ps after the tree, and the east arm's leaves grew by up to
57 ps through the repair and its routing. The scan shift through the 28
chains, the four-state reset simulation on the RTL and both final
netlists, the floorplan check and the design targets (SLVT 6.3% of cells,
spares 3.14% of cell area, no flop beyond 28.1 um of a cluster) pass.

The pending list was then brought up to date with these figures (commit
``e2e8c48``: the top's rows with R24's figures, its IR and record rows
removed), and the top's sign-off run repeated on the same build, with
``--record``, in its own folder::

    SIGNOFF OPEN dmu (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... setup_slack_ns=-0.45933 hold_slack_ns=-0.002029 ...

Every miss is on the pending list, with the same figures as the first run,
and ``runs/signoff.csv`` now holds the top's figures (the same rows as the
first run wrote). The IR sum, which ``make signoff`` runs only after the
B1 top, was run by hand on the same build::

    ir_sum: PASS VDD: 0.2047% (dmu_tile) + 0.6683% (dmu) = 0.873%, at most 2%
    ir_sum: PASS VSS: 0.4311% (dmu_tile) + 0.5681% (dmu) = 0.9993%, at most 2%

4 Top, revision B1
==================

The XOR step builds the B1 top first: the ECO stage rewires the top's
spares on the A0 database and routes the 54 touched nets, on the ECO flow's
pinned two threads. On the top, its detailed router's preparation (guides
and pin access over the whole top) took about 70 minutes, and its first
pass ended at 449 violations after another 66 minutes, against 95 on the
A0 database. The next passes went 100, 100 and 76, about eight minutes
each, and the stage was still routing at 02:45, six hours and 40 minutes
after the start. The B1 top's XOR, sign-off and release runs, and after
them the hand-off views, had not run when this record was written, so
``make signoff`` has not finished, and release 1.0 is not made. On the
top, the ECO flow's two threads cost about three hours in this stage
alone; the thread count is pinned so that the B1 layout repeats exactly,
and a higher pinned count for the top is the next change to the schedule.

5 Findings and next steps
=========================

- The tile and its B1 revision repeat exactly from the repository and pass
  every run, the release runs too.
- The top's router violations (95) and LVS shorts (14) are in one box of
  the east arm, at x 184 to 188 um and y 152 to 160 um, in the packer's
  second-stage logic. Padding and moving the spares out halved them; the
  cone's own pin density remains. Fixes not yet tried: a placement region
  or larger padding for that cone alone, and a synthesis of the packer's
  byte shift with fewer wide complex gates.
- The repair's buffers on nets through that box are routed on detours that
  cost up to 753 ps. A repair that reads its own routed result (a second
  round on the repaired database's parasitics) or that keeps new buffers'
  nets out of the box is the next attempt on setup.
