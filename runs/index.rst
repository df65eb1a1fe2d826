=================
Platypus-DMU runs
=================

The table lists every run that decided something, with the stage it reached.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of
setup uncertainty. Hold is at the fast corner. Area is the level's cell and
macro area over the core, as the placer reports it. A dash means the stage did
not produce the figure.

======  ============  ===================  ========  ========  =========  ========  ======  =============
Record  Level         Stage reached        WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC     area (um2)
======  ============  ===================  ========  ========  =========  ========  ======  =============
R01     ``dmu_tile``  synthesis, depth 16  -         -         -          -         -       9,492 (Yosys)
R01     ``dmu_tile``  synthesis, depth 12  -         -         -          -         -       8,944 (Yosys)
R02     ``dmu_tile``  detailed placement   +117.8    0         -          -         -       9,584 (51%)
R03     ``dmu_tile``  clock tree           +82.6     0         +8.0       -         -       9,797 (52%)
R03     ``dmu_tile``  global route         +52.1     0         +2.1       0         -       -
R03     ``dmu_tile``  detailed route       -         -         -          -         3,826   -
R04     ``dmu``       global route trial   -         -         -          57,068    -       -
R04     ``dmu``       detailed placement   -9.8      -127.0    -          47,458    -       82,135 (85%)
R05     ``dmu_tile``  detailed placement   +145.4    0         -          -         -       9,634 (51%)
R05     ``dmu_tile``  clock tree           +119.9    0         +9.4       -         -       9,885 (53%)
R05     ``dmu_tile``  global route         +72.7     0         +7.4       0         -       9,885 (53%)
R05     ``dmu_tile``  detailed route       -         -         -          -         0       9,885 (53%)
R05     ``dmu_tile``  final, sign-off      +54.0     0         +0.3       0         0       9,885 (53%)
R05     ``dmu``       detailed placement   +3.2      0         -          90,050    -       -
R06     ``dmu``       detailed placement   -23.0     -45.5     -          -         -       -
R06     ``dmu``       clock tree           -28.2     -         +9.7       -         -       82,473 (85%)
R06     ``dmu``       global route         -309.9    -21,194   -78.4      95,939    -       -
R06     ``dmu``       final, two passes    -246.6    -19,464   -63.2      95,939    63,922  82,473 (85%)
R07     ``dmu_tile``  global route         +84.3     0         +7.2       0         -       9,901 (53%)
R07     ``dmu_tile``  final, sign-off      +59.9     0         +0.2       0         0       9,901 (53%)
R07     ``dmu``       detailed placement   -18.1     -42.1     -          -         -       -
R07     ``dmu``       clock tree           +7.7      0         +10.0      -         -       82,458 (85%)
R07     ``dmu``       global route         -309.7    -25,191   -77.7      96,290    -       -
R07     ``dmu``       final, sign-off      -251.9    -21,623   -61.6      96,290    65,366  82,458 (85%)
R08     ``dmu``       global route, A      -327.2    -22,097   -68.0      117,925   -       -
R08     ``dmu``       global route, B1     -311.5    -30,858   -61.9      160,725   -       -
R08     ``dmu``       global route, B2     -421.1    -37,573   -77.5      145,196   -       -
R08     ``dmu``       global route, C      -216.5    -8,648    -63.9      99,348    -       -
R09     ``dmu_tile``  global route         +81.5     0         +7.1       0         -       9,905 (53%)
R09     ``dmu_tile``  final, sign-off      +70.6     0         +3.1       0         0       9,905 (53%)
R10     ``dmu``       global route         -245.3    -         -40.6      95,949    -       -
R10     ``dmu``       final, sign-off      -226.3    -18,324   -41.7      95,949    60,523  -
R11     ``dmu_tile``  global route         +68.9     0         +1.8       0         -       9,898 (53%)
R11     ``dmu_tile``  detailed route, 41   -         -         -          -         8       9,898 (53%)
R12     ``dmu``       global route, A      -72.5     -1,056    -19.1      1,797     -       82,447 (85%)
R12     ``dmu``       global route, B      -95.6     -867      -29.8      5,225     -       82,574 (85%)
R12     ``dmu``       global route, A2     -224.0    -6,234    -79.8      1,788     -       82,429 (85%)
R12     ``dmu``       global route, A3     -622.3    -32,259   -160.5     342       -       82,447 (85%)
R13     ``dmu``       final, four passes   -99.6     -824      -15.7      1,797     662     82,447 (85%)
R13     ``dmu``       final, repaired      -69.8     -211      -1.2       1,797     624     -
R14     ``dmu_tile``  global route         +33.8     0         +6.0       0         -       9,897 (53%)
R14     ``dmu_tile``  detailed route, 39   -         -         -          -         5       9,897 (53%)
R15     ``dmu_tile``  global route         +86.1     0         +6.1       0         -       9,935 (53%)
R15     ``dmu_tile``  detailed route, 7    -         -         -          -         1,042   9,935 (53%)
R16     ``dmu_tile``  global route         +49.9     0         +6.3       0         -       9,901 (53%)
R16     ``dmu_tile``  detailed route       -         -         -          -         0       9,901 (53%)
R16     ``dmu_tile``  final, unrepaired    +6.7      0         -8.9       0         0       9,901 (53%)
R17     ``dmu_tile``  final, sign-off      +6.7      0         +4.9       0         0       9,901 (53%)
R18     ``dmu``       global route, A      -227.2    -2,487    -42.2      1,573     -       -
R18     ``dmu``       global route, B      -78.1     -147      -58.8      1,532     -       -
R18     ``dmu``       detailed route, 7    -46.0     -         -28.5      1,532     245     -
R18     ``dmu``       final, sign-off      -383.9    -20,046   -2.6       1,532     271     82,520 (85%)
R19     ``dmu_tile``  B1 final, sign-off   +6.7      0         +4.5       0         0       9,901 (53%)
R20     ``dmu``       global route         -48.9     -189      -44.7      1,617     -       -
R20     ``dmu``       detailed route, 7    -63.3     -         -32.6      1,617     444     -
R21     ``dmu``       global route         -100.6    -7,836    -78.7      2,955     -       -
R22     ``dmu``       global route         -61.6     -93       -49.1      1,543     -       -
R22     ``dmu``       detailed route, 7    -         -         -          1,543     392     -
R23     ``dmu_tile``  final, sign-off      +6.7      0         +4.9       0         0       -
R23     ``dmu``       global route, S8     -361.1    -2,285    -50.1      1,731     -       -
R23     ``dmu``       detailed route, S8   -266.1    -         -33.6      1,731     340     -
R23     ``dmu``       global route, S8k    -85.9     -148      -65.4      1,394     -       -
R23     ``dmu``       global route, S8m    -85.9     -148      -65.4      1,394     -       -
R24     ``dmu_tile``  final, sign-off      +6.7      0         +4.9       0         0       9,905 (53%)
R24     ``dmu_tile``  B1 final, sign-off   +6.7      0         +4.5       0         0       -
R24     ``dmu``       global route         -85.9     -148      -65.4      1,394     -       -
R24     ``dmu``       detailed route, 7    -48.3     -         -51.9      1,394     177     82,455 (85%)
R24     ``dmu``       final, sign-off      -459.3    -17,548   -2.0       1,394     95      82,516 (85%)
R26     ``dmu``       B1 final, sign-off   -462.4    -         -0.6       1,394     3       82,516 (85%)
R27     ``dmu_tile``  final, sign-off      +6.7      0         +4.9       0         0       9,905 (53%)
R27     ``dmu_tile``  B1 final, sign-off   +6.7      0         +4.5       0         0       -
R27     ``dmu``       final, sign-off      -459.3    -17,548   -2.0       1,394     95      82,516 (85%)
R27     ``dmu``       B1 final, sign-off   -462.4    -         -0.6       1,394     3       82,516 (85%)
R28     ``dmu``       final, guides        -38.0     -326      -2.0       1,394     749     -
R28     ``dmu``       final, M5 to M7      -40.5     -362      -2.2       1,394     478     -
R29     ``dmu``       final, sign-off      -106.9    -658      -4.2       1,394     125     82,473 (85%)
R29     ``dmu``       B1 final, sign-off   -106.9    -         -4.2       1,394     69      82,473 (85%)
R30     ``dmu_tile``  final, sign-off      +6.7      0         +4.9       0         0       9,905 (53%)
R30     ``dmu_tile``  B1 final, sign-off   +6.7      0         +4.5       0         0       -
R30     ``dmu``       final, sign-off      -106.9    -658      -4.2       1,394     125     82,473 (85%)
R30     ``dmu``       B1 final, sign-off   -106.9    -         -4.2       1,394     69      82,473 (85%)
R31     ``dmu``       final, 2 rounds      -22.4     -71       +2.6       1,394     81      82,481 (85%)
R31     ``dmu``       round 1, derate      -301.4    -         -2.5       1,394     69      -
R31     ``dmu``       final, 3 rounds      -27.0     -51       +3.3       1,394     87      -
R33     ``dmu_tile``  final, sign-off      +6.7      0         +4.9       0         0       9,905 (53%)
R33     ``dmu``       global route         -639.3    -16,580   -56.6      1,615     -       -
R33     ``dmu``       detailed route, 7    -483.7    -         -20.4      1,615     93      -
R33     ``dmu``       final, sign-off      -79.6     -659      +2.4       1,615     64      82,481 (85%)
R33     ``dmu``       B1 final, sign-off   -79.3     -         -8.4       1,615     9       82,481 (85%)
R34     ``dmu``       final, sizing round  -70.7     -509      +3.0       1,615     12      -
R37     ``dmu_tile``  final, sign-off      +6.7      0         +4.9       0         0       9,905 (53%)
R37     ``dmu``       final, grid cleared  -79.6     -659      +2.4       1,615     60      82,481 (85%)
R37     ``dmu``       B1 final, cleared    -79.3     -         -8.4       1,615     4       82,481 (85%)
======  ============  ===================  ========  ========  =========  ========  ======  =============

The tile's detailed route of R03 was stopped while still converging. The
top's figures count the four tiles as macros, and its overflow is that of the
global route trial on the placed database.

The main figures of each level's last full sign-off run are in
``signoff.csv``, which ``signoff run --record`` writes and the record check
compares against.

The records are:

- R01, tile synthesis and the reorder depth (``r01_tile_synth_rob_depth.rst``)
- R02, first tile placement (``r02_tile_place.rst``)
- R03, tile clock tree and global route (``r03_tile_clock_route.rst``)
- R04, top placement and global route trials (``r04_top_place_route_trial.rst``)
- R05, tile pin plan and routed tile (``r05_tile_pin_plan.rst``)
- R06, top first pass to GDS (``r06_top_first_pass.rst``)
- R07, ``make signoff`` from a clean checkout (``r07_clean_signoff.rst``)
- R08, top head and packer placement trials (``r08_top_anchor_trial.rst``)
- R09, tile with a tie cell per spare copy (``r09_tile_spare_ties.rst``)
- R10, ``make signoff`` with the tile of R09 (``r10_top_on_r09.rst``)
- R11, tile routed on M1 to M5 (``r11_tile_five_layers.rst``)
- R12, top global-route trials on the new layer plan (``r12_top_layer_plan_trials.rst``)
- R13, top routed on the new layer plan (``r13_top_routed_m6.rst``)
- R14, tile with rows cut under the north pin field (``r14_tile_rows_cut.rst``)
- R15, tile with the north gaps' top rows removed (``r15_tile_gap_rows_removed.rst``)
- R16, tile with the north pins spread (``r16_tile_north_pins_spread.rst``)
- R17, tile repaired on its routed database (``r17_tile_routed_repair.rst``)
- R18, top on the signed-off tile, routed and repaired (``r18_top_on_new_tile.rst``)
- R19, B1 tile on the routed A0 tile (``r19_tile_b1_on_routed_a0.rst``)
- R20, top with spare clusters spread and the east column's grid, its repair stopped on pins without access points; trials R21 and R22 in the same record (``r20_top_spares_spread.rst``)
- R23, both levels rebuilt, the east arm padded (S8), and its spare clusters moved out (S8k) (``r23_top_padding_spare_keepout.rst``)
- R24, ``make signoff`` from a clean checkout, with the release runs (``r24_clean_signoff.rst``)
- R26, B1 top on the A0 top of R24, its sign-off and the hand-off views (``r26_b1_top_on_r24.rst``)
- R27, ``make signoff`` from a clean checkout, release 1.0 (``r27_release_signoff.rst``)
- R28, top repair trial with the detoured nets' guides replaced (``r28_top_detour_guides.rst``)
- R29, top with its detoured clock nets routed straight, with trials R29a to R29e, its sign-off runs, and the B1 top with change 2's inverter pair (``r29_top_clock_guides.rst``)
- R30, ``make signoff`` from a clean checkout with the top's clock guides, which repeated R29 (``r30_clean_signoff.rst``)
- R31, top repair in two rounds (R31a, committed) and with the tiles' views derated for hold (R31b, stopped), and a third round (R31c) (``r31_top_repair_rounds.rst``)
- R32, the tile's fast view at the earliest clock-to-output, and the top timed with it (``r32_fast_view_earliest.rst``)
- R33, the top's clock balanced against the tiles' mean insertion (``r33_top_balance_tile_mean.rst``)
- R34, top repair whose last round only resizes, a trial on R33's first round (``r34_top_last_round_sizing.rst``)
- R35, both levels rebuilt from an empty build folder, and the sign-off rows keyed by item (``r35_item_rows_flat_b1.rst``)
- R36, ``make signoff`` on R35's build, revision B1 timed flat, and the B1 top's rows keyed by item (``r36_signoff_b1_flat.rst``)
- R37, both levels rebuilt from an empty build folder, M1 to M3 spacing measured on the whole die, and the grid's via stacks taken out where the router left a signal wire too close (``r37_short_edge_grid_clear.rst``)

RTL freeze
==========

The RTL is frozen at commit ``0f5356c``, after the output stage's pointer
copies that the top's placement called for (R04). The outlines that the 53%
tile utilization and the 12 um channels give are a 138.24 um square tile die
(137.16 um core, 53% after the clock tree in R05) and a 312.12 um square top
die with channels of 11.84 to 11.92 um. A later RTL change needs a reason from
a report, a review or a failing test.
