# Platypus-DMU

Platypus-DMU is the dictionary-to-row materializer of a data-warehouse scan
accelerator, built in ASAP7 for a 1.06 GHz core clock. Each input beat carries
one row of four 16-bit dictionary codes. The block looks each code up through a
per-column cache, an offset table and a byte heap, and packs the four values
into one 64-byte row with a 16-byte fixed part. At peak one row enters and one
leaves every cycle (68 GB/s). The top level `dmu` holds four copies of the
hardened partition `dmu_tile` (one lane and one bank each) and its own
crossbars, packer, output FIFO, load path and AXI4-Lite registers.

![Routed top level: four tiles, the centre cross and the FIFO column on the east edge](doc/images/dmu_routed.png)

The picture shows the routed top of runs record R29 (commit `67749bb`),
which R30 repeated to the last digit,
tiles included, drawn by `make layout-picture`
(`scripts/layout_picture.py`). The top routes east
to west over the tiles on M6 and north to south on M7, which covers most of
the picture.

![Global-route overflow of the top: the east arm's first 40 um over the centre cross](doc/images/dmu_grt_congestion.png)

The overflow map of R24's global route (`make channel-report`) shows the
tiles as grey squares and the FIFO macros on the east edge; the overflow
stands at the east arm's centre end, on M6 over the tiles' corners and on
M2 and M4 in the arm.

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst`, the
integration notes in `doc/integration.rst`, and the run records in `runs/`.

## Status

Release 1.0 is commit `fd89578` and its `make signoff` run R27 (runs
record R27), from a fresh clone with an empty build folder and an empty
HOME. It delivers revisions A0 and B1 of both levels with their hand-off
views. Platypus-DMU is **not signed off**: the tile signs off at both
revisions, and the top at neither.

- The tile gives **SIGNOFF PASS** at A0 and at B1, with `--release` too.
  Setup +6.7 ps, hold +4.9 ps (B1 +4.5 ps), IR drop 0.43%.
- The top gives SIGNOFF OPEN at A0 and at B1: every miss stands in
  `signoff/pending` with its figure and cause, and both release runs fail
  on them. The open items are listed below.
- B1 is a metal-only change at both levels: no cell added, moved or
  resized, the clock tree and placement frozen, the layout proved equal to
  the patched RTL. Change 1 uses 12 spare cells in each bank, and change 2
  uses 24 at the top (21 gates and 3 flops; 26 since R29, with the
  inverter pair of review item E4). The XOR of B1 against A0
  passes at both levels, with differences on 9 metal and via layers in the
  tile and 13 at the top.
- `make handoff` wrote GDS, LEF, Liberty at three corners, netlist, SPEF
  per corner and SDC per mode for each level and revision, in
  `build/handoff/A0` and `build/handoff/B1`, each with a `SHA256SUMS` list.
  `doc/integration.rst` tells chip integration how to use them.
- R27 repeated R24 (A0) and R26 (B1 top) to the last digit. Of its 23
  steps, 20 passed. The flat timing and the two release runs of the top
  failed on the open items.
- The B1 scan shift through every chain of both levels and the four-state
  reset simulation of the B1 netlists were run on R27's build after it
  ended and pass. `make signoff` runs them from the next commit on.

Since release 1.0 (runs record R29, commit `67749bb`): the top's global
route had sent the east arm's clock trunk round the centre cross's
overflow (185.5 um of wire for pins 72.0 um apart), so the east arm's
registers read about 70 ps late after routing, hold after routing fell to
-51.9 ps, and the repair's 701 hold buffers were routed round the same
overflow. Detoured clock nets now get their pins' box as guide on M5 to M7
and run straight on M6. On R27's clock tree, rebuilt from global route, the
top's sign-off run gives setup -106.9 ps (R27: -459.3 ps), 102 slew misses
(220), hold -4.2 ps (-2.0 ps), 125 router violations (95), 10 DRC markers
(5) and 20 LVS shorts (14), still SIGNOFF OPEN; flat clk skew is 66.6 ps
and meets 100 ps (116.0 ps), while flat hold reads -15.6 ps (-4.7 ps).
Change 2 of B1 now takes the clear into its delayed flop through two spare
inverters (review item E4, 26 cells): the B1 top built on R29's top has
no hold miss left at that flop, passes its XOR, frozen table, equivalence
and goals, and is SIGNOFF OPEN on A0's items. R29 is not a `make signoff` from a clean
checkout: its top was built from global route on a copy of R27's build.

R30 (runs record R30) is the `make signoff` of commit `23cf51f`, run in a
checkout with a clean tree on a newly installed machine with an empty
build folder, in 3 hours and 28 minutes. It repeated R29 to the last digit
at both levels and revisions, and wrote the hand-off views of this flow.
Of its 26 steps, 23 passed; the flat timing and the release runs of both
top revisions failed on the open items. The tile gives SIGNOFF PASS at A0
and B1, with `--release` too, and the top SIGNOFF OPEN at A0 and B1. The
figures below are R30's. Release 1.0 remains commit `fd89578`, and
`doc/integration.rst` is release 1.0's.

Since R30 (runs record R31): the top's repair on the routed database runs
in two rounds, the second on the extracted result of the first, so that
it sees the wires that the first round's incremental route detoured. In
trial R31a, a second round on R30's repaired top, the sign-off command
reads setup -22.4 ps (R30: -106.9 ps), 67 slew misses (102), no
capacitance miss, the port budget of `scan_out[19]` and hold met,
`m_rows_tready` at -20.2 ps (slow; -77.4 ps in R30), 81 router violations (125), 8 DRC markers (10) and 18 LVS
shorts (20); flat hold is -7.8 ps (-15.6 ps). The top is still SIGNOFF
OPEN on routing, DRC, LVS, setup and slew. A `make signoff` of this flow
has not been run: R31a's second round ran on six threads on a copy of
R30's build, and `make signoff` runs it on twelve.

The RTL is frozen at commit `0f5356c`. The tile is drawn as a 138.24 um
square die (137.16 um core) at 53% utilization after its clock tree, and the
top as a 312.12 um square die with channels of 11.84 to 11.92 um. Later RTL
changes need a reason from a report, a review or a failing test.

Closed at this revision:

- Specification, interface, design review and integration documents. The
  specification's channel capacity (section 9.4) counts the tracks over the
  tiles, and the design review holds a review of the layer plan (L1 to L10)
  and of the B1 plan (E1 to E9).
- The whole RTL at full size (`ROB_DEPTH` 12), the reference model and the
  self-checking bench of twelve runs. The tile has its own self-checking
  bench (`tb/dmu_tile_tb.sv`, named in the tile's design file), which plays
  the top around one tile with the workload, resets and held-back credits.
  It catches 30 of 30 tile mutants and 19 of 20 control mutants; the one
  survivor changes a register that no output reads while it differs. The
  top's bench catches 30 of 30 and 18 of 20, whose survivors are the lanes'
  credit count and pending-miss FIFO, never exercised inside the top.
  Coverage is 100% of the tile's lines and branches, and 98.9% of lines and
  96.5% of branches at the top (R24).
- The tile's abstract blocks M1 to M5 over its whole outline and leaves M6
  open between its supply straps. `make check-abstract` fails on a signal
  wire on M6 in the tile's database, a missing whole-block blockage on M1 to
  M5 or any blockage on M6, and is seen to fail on a bad LEF
  (`tests/cases/abstract_m6_blocked.lef`). CI runs both.
- The tile at A0 and B1 (R16, R17, R19, repeated in R24 and R27): it routes clean on
  M1 to M5, its repair on the routed database routes clean again, and all
  four of its sign-off runs pass. B1's change 1 uses the tile's spares only:
  no cell added, moved or resized, the layout proved equal to the patched
  RTL. The routed tile is drawn in `doc/images/dmu_tile_routed.png`
  (`make tile-picture`).
- Respin B1 in RTL: the two changes as patches in `eco/`, their gate-level
  design from the spare cells (specification section 12.2, 12 cells per bank
  and 26 at the top by `scripts/eco_gates.py` since R29), the B1 benches (all A0 runs
  plus the runs of changes 1 and 2), the four-state reset simulation of B1,
  the B1 sign-off configurations with a `[frozen]` table, the ECO stage of
  both levels (`flow/eco/`), the layout XOR (`scripts/xor_gds.py`) and the
  hand-off target (`make handoff`), each script with its fault runs.
- The repair stage on the routed database (`make eco`), which reads the
  extracted parasitics of both corners, repairs slew, load, setup and hold,
  moves only new and resized cells, and routes the changed nets again. A pin
  left without an access point (DRT-1231) gets its cell's nets routed again
  in a further attempt, with its cell padded at the top
  (`flow/common/eco_run.sh`); in R24 and R27 the top's second attempt
  completed, in R30 its third. The stage runs in rounds, each on the
  parasitics extracted from the round before, two at the top (R31).
- On the top of R27 (as in R24): the function group, equivalence with synthesis and
  RTL, structure, crossings, clocks and port skew, constraints, exceptions,
  placement, grid, IR drop, power and the tile's level check pass; scan
  shift through all 28 chains, the four-state reset simulation of both
  final netlists, the floorplan check and the design targets (SLVT 6.3%,
  spares 3.14% of cell area, no flop beyond 28.1 um of a cluster) pass.
- On the B1 top of R27 (as in R26): the function group, equivalence with
  the patched RTL, the frozen table, crossings, the goals (no cell added,
  moved or resized, gate count of change 2), DRC and IR drop pass, and the
  XOR passes. Its router violations (3) and LVS shorts (1) are fewer than
  A0's, since its change's detailed route runs over the whole die.
- The hand-off views of both revisions and levels (`make handoff`, R27),
  with their timing views written one corner a session.

Open at this revision. The table lists each miss with its best figure,
the attempts made on it and what limits it (figures of R29 unless named,
which the clean run R30 repeated to the last digit).

| Miss | Best figure | Attempts | What limits it |
|---|---|---|---|
| Top router violations, DRC, LVS | 95 violations, 5 DRC markers, 14 LVS shorts after the repair (R24, R27); 125, 10 and 20 in R29 and R30; 81, 8 and 18 after two repair rounds (R31a); the B1 top's reroute over the whole die leaves 3 violations and 1 short (R26), and 69, 5 and 14 on R29's top | density limit over the east arm (R18, R21), spare clusters spread (R20), padding and spare clusters kept out of the arm (R23) | 221 cells of the packer's second stage in one box of 5.5 um by 9 um (x 184 to 188 um, y 152 to 160 um) |
| Top global-route overflow | 1,394 (M6 821, M2 305, M4 237) | head anchors, routability-driven placement and 30 extra passes (R12), the same four east-arm changes | the centre cross's east side, where the packer's crossing meets the FIFO column's wires |
| Top setup after the repair | -22.4 ps at 4 endpoints after two repair rounds (R31a); -32.4 ps before the repair and -106.9 ps after one round (R29, R30); -459.3 ps in R27 | the repair with only its changed nets routed again (R18), padding of a stopped attempt's cell (R24), the detoured nets' guides replaced by their pins' box (R28: -38.0 and -40.5 ps with 749 and 478 router violations; R29c: -5.4 ps with 410), detoured clock nets routed straight (R29, committed), a second repair round on the extracted result (R31a, committed), a third round (R31c: -27.0 ps with 87 router violations) | the repair's incremental global route sends the nets it changes round the centre cross's overflow (`wire11190` drove 78.4 fF of detoured wire into `row_data[460]`; after the second round its own `wire11334` drives 66.4 fF) |
| Top slew and capacitance | 67 slew misses up to 0.646 ns and no capacitance miss (R31a); 102 and one in R29 and R30; 21 slew misses in trial R29c | as for setup | the same detoured nets |
| Top hold | met after two repair rounds (R31a); -4.2 ps at 73 endpoints, from `u_tile1/head_value[50]` into the north-east head buffer (R29, R30); -2.0 ps at one endpoint in R27 | a repair margin of 13 ps (R20), 3 ps (R24, R29), a second repair round (R31a) | the repair's own estimate ends at +3.0 ps, and its changed nets carry no parasitics in that session (EST-0027) |
| Flat hold | -7.8 ps fast and -11.4 ps slow after two repair rounds (R31a); -15.6 ps (R29, R30); -4.7 ps (R24, R27) | 13 ps of hold margin in the top's repair (R20, R24), the tile's views derated early by 0.90 in the repair (R31b: 546 cells placed in the first round and setup -301.4 ps, stopped), a second repair round (R31a) | the tile's fast view reads about 11 ps slower than its cells flat (R20): it gives `head_value[50]` 199.1 ps from `clk`, close to the late path's delay, against 180.5 ps on the tile's early path, and the top derates the view by only 5% (R30) |
| `scan_out[19]` in the functional mode | met after two repair rounds (R31a); -8.4 ps (R29, R30); -104.7 ps in R27 | detoured clock nets routed straight (R29), a second repair round (R31a) | the tile's scan-out arc (348 ps at the typical corner in R27, the tile's last chain flop driving its pin); R29's slow path was not read in detail |
| `m_rows_tready` to the output stage's read pointer | -20.2 ps slow by sign-off and met at the typical corner after two repair rounds (R31a); -77.4 ps slow and -3.0 ps typical by sign-off (R30); -262.1 ps slow in R24 | detoured clock nets routed straight (R29), a second repair round (R31a) | the placement buffer `place5542` drives net `net5539`, which the global route took over 253.6 um (148.0 um on M7) for pins 130 um apart, in R27 and R29 alike |

Flat clk skew, 116.0 ps in R27, is 66.6 ps in R29 and meets its 100 ps
target. The setup, slew and capacitance misses share one cause, the
repair's rerouting. Trial R29c confirmed it again: with the repair's
detoured nets given their pins' box, setup after the repair was -5.4 ps and
21 slew misses remained, but the router left 410 violations in the east
arm's box, so the committed flow keeps the routed guides. The B1 top's hold
miss of 0.55 ps into its delayed-clear flop (R26, R27) is answered by two
spare inverters in change 2 (26 cells); see R29 for the B1 top built with
them.

## Targets and results

The table compares the requirements' targets with the measured results.
"Bench" is the sign-off command's bench check on the workload run; R01 to
R30 are the records in `runs/`. Timing is at the slow corner with 5% derates
and 30 ps of setup uncertainty, and hold at the fast corner.

| Target | Required | Measured | Source |
|---|---|---|---|
| Peak rate | at least 0.99 rows per cycle | 0.9982 | bench, workload (R30) |
| Hit latency | at most 12 cycles | 12 | bench, workload (R30) |
| Core clock | 943 ps | tile +6.7 ps, B1 tile +6.7 ps, both SIGNOFF PASS; top -32.4 ps routed before repair, -106.9 ps after it, flat -106.9 ps; B1 top -106.9 ps (R30) | sign-off, flat-timing |
| Hold | 8 ps uncertainty | tile +4.9 ps, B1 tile +4.5 ps; top -9.7 ps before repair, -4.2 ps after it, flat -15.6 ps (fast) and -10.5 ps (slow); B1 top -4.2 ps (R30) | sign-off, flat-timing |
| Port budgets | 380, 425, 520, 940 ps | tile passes; top misses by 8.4 ps at scan_out[19] in functional mode, and by 3.0 ps at the typical corner from m_rows_tready (R30) | sign-off |
| Insertion and skew | 595 ps, 714 ps, skew 100 ps | flat: clk 400.2 to 466.8 ps, skew 66.6 ps; ctl_clk 410.9 to 420.4 ps, skew 9.6 ps; port skew passes (R30) | flat-timing, sign-off |
| Modes | func, shift at 100 MHz | tile passes both; top shift setup and slow hold pass, fast hold -4.2 ps (R30) | sign-off |
| Tile | square, 53%, signals on M1 to M5 | 138.24 um die, 52.6% utilization, routed clean on M1 to M5 and repaired clean (R30) | flow, sign-off, design-targets |
| Top | near-square, channels at most 12 um, M1 to M7 | 312.12 um die (97,419 um2), channels 11.86 to 11.90 um | floorplan check, sign-off goals (R30) |
| Pin edges | codes and load west, rows east, AXI4-Lite north | as required, held by the floorplan check | CI, R30 |
| SLVT share | at most 32% of cells | tile 9.9%, top 6.4% (R30) | design-targets |
| Static IR drop | at most 1% per level, 2% summed, per rail | tile 0.43%, top 0.67% VDD and 0.57% VSS; summed 0.88% and 1.00% (R30) | sign-off, ir-sum |
| Spare cells | 3% of cell area, within 30 um of every flop | tile 3.18%, 28.0 um; top 3.17%, 28.1 um (R30) | design-targets |
| Tile cells | about 21,000 | 23,121 logic cells at synthesis, 30,221 placed (R27, repeated in R30) | sign-off |
| Top cells | about 16,000 | 22,127 logic cells, 29,320 in all after repair (R30) | flow |
| Top routing | no overflow, no violations | overflow 1,394; 186 router violations after seven passes, 125 after repair; 10 DRC markers, 20 LVS shorts; B1 top 69 violations, 5 DRC markers, 14 LVS shorts (R30) | flow, sign-off |
| B1 gates | under 30 per change | change 1: 12 cells per bank; change 2: 26 cells (23 gates, 3 flops) | eco-gates |
| B1 respin | metal only, signed off | no cell added, moved or resized at either level, XOR on metal and via only (9 layers in the tile, 13 at the top); tile SIGNOFF PASS, top SIGNOFF OPEN (R30) | sign-off, xor |

Every figure in the table comes from R30, the `make signoff` run of commit
`23cf51f` in a checkout with a clean tree and an empty build folder, which
repeated R29 to the last digit. Release 1.0's figures are those of R27, and
earlier figures stand in the records R01 to R29. CI (`.ci/run`) passed in fresh clones of `cc890d9`,
`7f9caa7`, `7af1987`, `f2a80c7`, `e649c4a`, `16d10dc`, `eec29e1`, `16e2239`,
`6ff46c4`, `143d39f`, `8e4882b`, `fd89578`, `414b6d2`, `88c6175`, `67749bb`, `62d4eb9`, `dd0bb16` and `e0a159a` with an empty HOME: 15 steps
in 13 to 39 minutes, each beside one to three layout or sign-off runs on the same
machine.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels, the
unit bench of the lane queues, the four-state reset simulation, the IR-sum
check's fault run, the tile through detailed placement with its CI checks,
floorplan check and scan shift, and the early sign-off of both levels, and
ends with a line of passed and failed steps.

| Command | What it does |
|---|---|
| `make synth LEVEL=dmu_tile` | Yosys synthesis of a level (`dmu_tile` or `dmu`) |
| `make place LEVEL=dmu_tile` | floorplan, power grid, global placement, scan, spares, repair, detailed placement |
| `make cts route final LEVEL=dmu_tile` | clock tree, routing, fill, final database, netlist and GDS |
| `make eco LEVEL=dmu_tile` | timing repair on the routed database with both corners' extracted parasitics, and the changed nets routed again, in the level's number of rounds |
| `make views LEVEL=dmu_tile` | LEF, Liberty per corner, netlist and SDC for the level above |
| `make check-abstract` | the tile's database has no signal wire on M6, and its LEF blocks M1 to M5 whole and nothing on M6 |
| `make b1-sources` | the B1 RTL, model and benches, the A0 sources with the patches of `eco/` |
| `make eco-b1` | B1 at both levels: the patched RTL synthesized, and the spares rewired on each A0 routed database |
| `make eco-gates` | the spare cells that each B1 change uses, under 30 |
| `make reset-x-b1` | the four-state reset simulation of B1 on its RTL, and with `NETLIST` on its netlists |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode of both levels, for A0 and B1, in `build/handoff` |
| `make xor LEVEL=x` | XOR of a level's B1 layout against its A0 layout, failing on any layer other than metal and via |
| `make xor-fault LEVEL=x` | the XOR on copies of A0 with a moved cell, which must fail, and an added wire, which must pass |
| `make layout-picture`, `make tile-picture` | pictures of the routed top and tile for this README |
| `make route-trial` | global route of the placed top with overflow by channel |
| `make channel-report` | overflow by channel and pictures from the top's own global route |
| `make abstract` | the tile's LEF and Liberty per corner for the top, from its latest database |
| `make check-floorplan LEVEL=x` | floorplan and scan targets of a placed database |
| `make scan-shift LEVEL=x` | flush every scan chain of a level's netlist, through the tiles at the top |
| `make design-targets` | SLVT share, spare cells and utilization of each level's final database |
| `make flat-timing` | both levels' final netlists and parasitics timed flat, per mode and corner, with insertion and skew |
| `make ir-sum` | the two levels' IR drop added per rail, from the sign-off reports |
| `make signoff` | every level to GDS, then the sign-off command and the own checks |
| `make model` | Murphi models of the protocol (rumur), outside CI |
| `make test-units` | unit bench of the lane queues' full flags |
| `make ci` | every check of a landing |

Each stage is redone only when the content of its inputs changes. `build/` may
be a link to a cache folder. Runs use a fixed thread count (`THREADS`, default
4), since results repeat exactly only at a fixed count.

The project needs these installed tools: the sign-off command `signoff`
(the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur (Debian
package, for `make model`) and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.
