=======================================================
R27 ``make signoff`` from a clean checkout, release 1.0
=======================================================

:Level: ``dmu_tile`` and ``dmu``, revisions A0 and B1
:Stages: every level from synthesis to sign-off, the B1 layouts of both
         levels, the XOR, the plain and release runs of every level and
         revision, the hand-off views and the project's checks
:Start: a fresh clone of commit ``fd89578`` with an empty build folder and
        an empty HOME, ``make signoff`` (tile on eight threads, top on
        twelve), started at 06:44 on a newly installed machine

1 The command
=============

``make signoff`` ran ``scripts/signoff.sh`` in a fresh clone, with its
build folder linked to an empty folder. It is the first clean run with the
B1 top built at twelve threads (commit ``50526ff``) and with the B1 tile's
views written ahead of the B1 top's sign-off run (commit ``cd833f4``). An
earlier start at commit ``50526ff`` (R25) passed every tile step and
reached the top's repair with R24's figures, and was then stopped with its
machine. Its records were lost with that machine, and it is not listed
separately. The step lines of R27 were::

    signoff: PASS top-synth (25 s)
    signoff: PASS tile-layout (2485 s)
    signoff: PASS tile-signoff (309 s)
    signoff: PASS tile-floorplan (7 s)
    signoff: PASS tile-scan (36 s)
    signoff: PASS tile-xor (918 s)
    signoff: PASS tile-b1-signoff (427 s)
    signoff: PASS tile-release (264 s)
    signoff: PASS tile-b1-release (272 s)
    signoff: PASS top-layout (4610 s)
    signoff: PASS top-floorplan (39 s)
    signoff: PASS design-targets (8 s)
    signoff: FAIL flat-timing (331 s)
    signoff: PASS reset-x (53 s)
    signoff: PASS top-scan (677 s)
    signoff: PASS top-signoff (1910 s)
    signoff: FAIL top-release (1919 s)
    signoff: PASS top-xor (2465 s)
    signoff: PASS top-b1-synth (68 s)
    signoff: PASS handoff (1367 s)
    signoff: PASS top-b1-signoff (1643 s)
    signoff: FAIL top-b1-release (1645 s)
    signoff: PASS ir-sum (0 s)
    signoff: 20 passed, 3 failed

The run took 3 hours and 16 minutes, against more than six for R24, whose
B1 top was routed on two threads. A plain sign-off run passes its step when
every miss is on the pending list (SIGNOFF OPEN). The three failed steps are
the flat timing and the two release runs of the top, which fail on the
top's open items, as they must. ``runs/signoff.csv`` came out unchanged,
since every recorded figure equals the committed one.

2 Tile, revisions A0 and B1
===========================

The tile ran from synthesis to its views in 41 minutes on eight threads.
Every tile run gave SIGNOFF PASS, with R24's figures to the last digit::

    SIGNOFF PASS dmu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.006731 hold_slack_ns=0.004877 ...
    SIGNOFF PASS dmu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (--release)
    SIGNOFF PASS dmu_tile_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dmu_tile_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults (--release)
    xor-fault: PASS, the moved cell failed on its 13 layers, the added wire passed and the missing layout stopped the check
    xor_gds: PASS, differences on 9 metal and via layers only, 4 s

3 Top, revision A0
==================

The top repeated R24 exactly at the same thread counts. Global route kept
1,394 of overflow, the detailed route ended at 177 violations after seven
passes, and the repair on the routed database stopped once on
``u_output_stage.entry_data[553]/SI``, padded that cell in its second
attempt and left 95 violations::

    Total          5140868       1058909           20.60%            11 /  4 / 1394
    [INFO DRT-0199]   Number of violations = 177.
    6_2_eco: before repair, setup WNS -48.3 ps (slow), hold WNS -51.9 ps (fast)
    6_2_eco: 991 cells placed, 1939 nets to route again
    6_final func slow: setup WNS -459.3 ps TNS -17547.9 ps, hold WNS 6.1 ps TNS 0.0 ps
    6_final func fast: setup WNS -110.3 ps TNS -253.1 ps, hold WNS -2.0 ps TNS -2.0 ps

Its sign-off run gave SIGNOFF OPEN, every miss on the pending list, and its
release run failed on the same items::

    SIGNOFF OPEN dmu (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=199.64 period_ns=0.943 setup_slack_ns=-0.45933 hold_slack_ns=-0.002029 ...
    fail setup/func/SS: -0.45933 ns (at least 0), u_packer.s1_pair_shift[4]/QN to u_packer.s2_low[116]/D; 140 of 13185 endpoints miss
    fail output_setup/func/SS: -0.10466 ns (at least 0), u_tile3/scan_out[4] to scan_out[19]; 3 of 645 endpoints miss
    fail slew/func/SS: 220 pins over; worst _36339_/A2 1.776 ns (at most 0.32)
    fail shorts: 14 shorts: VDD to net6012, ...
    SIGNOFF FAIL dmu (not signed off): 25 passed; failed: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults    (--release)

The flat timing, the IR sum and the project's checks gave R24's lines::

    flat-timing: func slow setup WNS -459.3 ps TNS -18979.1 ps, hold WNS 5.9 ps TNS 0.0 ps
    flat-timing: clk insertion 406.1 to 522.1 ps, skew 116.0 ps over 20587 sinks
    flat-timing: ctl_clk insertion 412.1 to 421.5 ps, skew 9.4 ps over 114 sinks
    flat-timing: func fast setup WNS -92.6 ps TNS -217.8 ps, hold WNS -4.7 ps TNS -42.7 ps
    ir_sum: PASS VDD: 0.2047% (dmu_tile) + 0.6683% (dmu) = 0.873%, at most 2%
    ir_sum: PASS VSS: 0.4311% (dmu_tile) + 0.5681% (dmu) = 0.9993%, at most 2%
    scan-shift: PASS 28 chains of 782 782 782 782 780 ... 704 704 111 flops flushed
    netlist: reset-x: PASS 1099 samples of control outputs known after reset
    check_floorplan dmu 6_final.odb: PASS

The worst setup path runs through the repair's wire buffer ``wire11158``
(x 160.5 um, y 221.1 um in the north arm). Its output net ``net11134`` goes
to ``_36339_/A2`` at x 175.5 um, y 159.3 um, 77 um away, and that load pin
has the worst slew of the top (1.776 ns). The repair's incremental global
route gave this net 643.5 um of guide (measured in trial R28 on the same
routed database).

4 Top, revision B1
==================

The XOR step built the B1 top on twelve threads in 41 minutes, beside the
top's sign-off runs. The change rewired the same 24 spare cells as in R26
and routed 54 nets, and the router's passes repeated R26's::

    eco: 54 nets to route: spare_0_low1, _00476_, _00475_, _00337_, b1_level_low_54, ...
    [INFO DRT-0199]   Number of violations = 449.
    ...
    [INFO DRT-0199]   Number of violations = 3.
    xor_gds: PASS, differences on 13 metal and via layers only, 13 s

Its sign-off run gave SIGNOFF OPEN and its release run failed on the open
items::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  crossings    3 of 3 items passed
    PASS  goals        7 of 7 items passed
    fail hold/func/FF: -0.00055 ns (at least 0), u_control.write_word[0]/QN to spare_8_sdfhx1_20/D; 2 of 13186 endpoints miss
    SIGNOFF OPEN dmu_b1 (not signed off): 26 passed; open: routing, lvs, slack, electrical; not applicable: antenna, rebuilt, faults, record
    SIGNOFF FAIL dmu_b1 (not signed off): 27 passed; failed: routing, lvs, slack, electrical; not applicable: antenna, rebuilt, faults    (--release)

Every figure equals R26's: 3 router violations and 1 LVS short in the east
arm's box, setup -462.4 ps on A0's path, 224 slew misses, and hold -0.55 ps
into ``spare_8_sdfhx1_20``, the flop that holds the clear's first core
cycle (design review E4). The goals (no cell added, moved or resized, and
the gate count of each change) pass.

5 Hand-off views
================

``make handoff`` wrote the eleven views of each level and revision in 23
minutes, on two threads beside the B1 top's sign-off runs, with a
``SHA256SUMS`` list in each revision's folder (22 files each). The LEF
views are the same file at A0 and B1 for both levels (``cmp``), and the GDS
views differ. The timing views were written one corner a session. The fast
view of the tile gives ``head_value[49]`` a rise delay of 198.6 to
250.8 ps over its table, against 346.3 to 461.0 ps in the slow view, so
the fast view does not carry the slow corner's delays.

6 Checks run on the build afterwards
====================================

Two checks of revision B1 were not in ``make signoff`` at commit
``fd89578``. They were run on this build with the make targets of the next
commit::

    make scan-shift LEVEL=dmu_tile SCAN_DB=build/b1/dmu_tile/6_final.odb SCAN_BUILD=build/b1/dmu_tile/scan
    scan-shift: PASS 5 chains of 782 782 782 782 780 flops flushed
    make scan-shift LEVEL=dmu SCAN_DB=build/b1/dmu/6_final.odb TILE_SCAN_DB=build/b1/dmu_tile/6_final.odb SCAN_BUILD=build/b1/dmu/scan
    scan-shift: PASS 28 chains of 782 782 782 782 780 ... 704 704 111 flops flushed
    make reset-x-b1 NETLIST="build/b1/dmu/6_final.v build/b1/dmu_tile/6_final.v"
    b1 rtl: reset-x: PASS 1130 samples of control outputs known after reset, 31 of STATUS bit 8
    b1 netlist: reset-x: PASS 1130 samples of control outputs known after reset, 31 of STATUS bit 8

The B1 chains have A0's lengths, so the three spare flops that change 2
uses are shifted through with the rest. The same reset bench
compiled by hand on the B1 netlists with ``-DRESET_X_NO_CTL_RESET`` failed
as it must (``reset-x: FAIL s_axil_bvalid is x at 6608.0 ps``).
``make signoff`` now runs these three checks.

7 Findings
==========

- Both levels and both revisions repeat R24 and R26 to the last digit from
  a clean checkout at pinned thread counts: the tile and the B1 tile sign
  off with their release runs, and the top and the B1 top keep the open
  items of the pending list, with no other miss.
- The B1 top's layout differs from A0 on metal and via layers only, and no
  cell is added, moved or resized. Its hold miss of 0.55 ps on the clear
  path (design review E4) is B1's own. Two spare inverters in series on the
  flop's input would fix it within the 30 gates of the change.
- The release 1.0 views are those of this run, at commit ``fd89578``.
- Memory is the limit beside the top's sign-off runs. A repair trial on
  six threads started beside them was stopped by the kernel's
  out-of-memory handler at 8.6 GB (the run's own processes held about
  34 GB), and ran again once they had ended (R28).
