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

The picture shows the routed top of runs record R33 (commit `5819bc3`),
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

Platypus-DMU is **not signed off**: the tile signs off at both revisions,
and the top at neither. The figures in this README come from runs record
R37 unless a row names another record; "Targets and results" says how R37
was run and what it left out.

- The tile gives **SIGNOFF PASS** at A0 and at B1, with `--release` too:
  setup +6.7 ps, hold +4.9 ps (B1 +4.5 ps), IR drop 0.43%.
- The top is open at A0 and at B1. `signoff/pending` holds one row for
  each failing item of the sign-off command, with its figure and cause, so
  that a miss that is not listed fails the run. On these rows the plain
  runs of both revisions read SIGNOFF OPEN, with no item unlisted and no
  row stale (R37). The release runs fail on these items (R36; not run in
  R37). Flat timing fails at A0 and at B1, with one row for each
  failing item of `make flat-timing` and `make flat-timing-b1`.
- M1, M2 and M3 spacing is measured on the whole die by
  `make short-edge-space`, since the sign-off command's drc check runs the
  flow's deck, whose spacing rules of these layers drop every marker that
  touches an edge of a length the rule leaves to another, so that a gap
  reaching a wire's 18 nm end is judged by no rule, and reads only some
  windows of a large die. `signoff/pending` holds this as a `tool:` row.
  The tiles and the B1 top have no gap under 18 nm; the A0 top has one,
  of 8.0 nm between two signal wires' ends in the east arm's box, where
  the router left a marker (R37). The final stage of every level and
  revision takes out each grid via stack from an M2 rail to an M5 strap
  that the router left too close to a signal wire: four at each top
  revision, none in the tiles (R37). B1 makes its change on the A0
  database as it stands before that step.
- B1 is a metal-only change at both levels: no cell added, moved or
  resized, the clock tree and placement frozen, the layout proved equal to
  the patched RTL. Change 1 uses 12 spare cells in each bank and change 2
  26 at the top (23 gates and 3 flops). The XOR of B1 against A0 passes at
  both levels, with differences on 9 metal and via layers in the tile and
  13 at the top.
- `make handoff` writes GDS, LEF, Liberty at three corners, netlist, SPEF
  per corner and SDC per mode for each level and revision, in
  `build/handoff/A0` and `build/handoff/B1`, each with a `SHA256SUMS` list.
  `doc/integration.rst` tells chip integration how to use them.
- Release 1.0 is commit `fd89578` and its `make signoff` run R27, and its
  hand-off views are release 1.0's.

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
  Coverage is 100% of the tile's 384 lines and 170 branches (R36), and
  98.9% of 696 lines and 96.5% of 286 branches at the top (R36). CI runs the coverage and mutant checks at both
  levels.
- The tile's abstract blocks M1 to M5 over its whole outline and leaves M6
  open between its supply straps. `make check-abstract` fails on a signal
  wire on M6 in the tile's database, a missing whole-block blockage on M1 to
  M5 or any blockage on M6, and is seen to fail on a bad LEF
  (`tests/cases/abstract_m6_blocked.lef`). CI runs both.
- The tile at A0 and B1 (R37, rebuilt from an empty build folder and
  repeating R17, R19, R33 and R35): it routes clean on M1 to M5, its
  repair on the routed database routes clean again, and all four of its
  sign-off runs pass. Its GDS has no M1, M2 or M3 gap under 18 nm at
  either revision, and its final stage takes out no grid via stack. B1's
  change 1 uses the tile's spares only: no cell added, moved or resized,
  the layout proved equal to the patched RTL. The routed tile is drawn in
  `doc/images/dmu_tile_routed.png` (`make tile-picture`).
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
- On the A0 top of R37: the function group, equivalence with synthesis and
  RTL, structure, crossings, clocks and port skew, constraints, exceptions,
  placement, grid, IR drop, power and the tile's level check pass; the
  floorplan check and the design targets (SLVT 6.4%, spares 3.16% of cell
  area, no flop beyond 28.1 um of a cluster) pass. Scan shift through all
  28 chains and the four-state reset simulation of the RTL and both final
  netlists passed in R36; R37 did not run them, and its final stage moves
  no cell and no signal wire.
- The short-edge check (`scripts/short_edge_space.py`) and the grid
  clearing of the final stage (`flow/common/grid_clear.tcl`), each with
  its fault run; the short-edge fault run is in CI.
- On the B1 top of R37: the function group, equivalence with the patched
  RTL, the frozen table, crossings, the goals (no cell added, moved or
  resized, gate count of change 2), IR drop and DRC pass, and its XOR
  passes. Its scan shift through all 28 chains and the four-state reset
  simulation of the B1 RTL and netlists passed in R36. Its change's
  detailed route runs over the whole die and leaves fewer router
  violations than A0's.
- The hand-off views of both revisions and levels (`make handoff`, R37),
  with their timing views written one corner a session: the tile's fast
  view gives `head_valid` 193.5 ps of clock-to-output at the smallest
  load, the slow view 347.8 ps.

Open at this revision. The table lists each miss with its figure and the
record that measured it (R37's figures equal R36's but for routing, DRC
and LVS), the attempts made on it and what limits it; the records named
hold the attempts' figures.

| Miss | Figure | Attempts | What limits it |
|---|---|---|---|
| Top router violations, DRC, LVS | A0: 60 violations after two repair rounds and the grid clearing, 3 DRC markers (M4.S.2 and V6.S.1-2-3), 13 LVS shorts; B1: 4 violations, no DRC marker, 2 LVS shorts (R37) | density limit over the east arm (R18, R21), spare clusters spread (R20), padding and spare clusters kept out of the arm (R23), a last repair round that only resizes (R34, not committed), grid via stacks taken out where the router left a signal wire too close (R37, committed: four at each revision, which took away every marker on a supply net, A0's DRC markers M4.AUX.3 and M4.S.1 and all of B1's) | 221 cells of the packer's second stage in one box of 5.5 um by 9 um (x 184 to 188 um, y 152 to 160 um), under one of the grid's M5 strap pairs (x 185.3 to 185.7 um) with a via stack from M2 to M5 on every row (R34) |
| M1 to M3 spacing at short edges | A0: one M3 gap of 8.0 nm at x 185.913 um, y 155.223 um, between the wire ends of `_18271_` and `net7199` (R37); B1: none (R37) | the grid clearing (R37), which took away A0's two gaps and B1's one at VSS stacks | a router marker between two signal nets in the east arm's box; the sign-off command's deck does not judge such a gap (a `tool:` row) |
| Top global-route overflow | 1,615 (R35) | head anchors, routability-driven placement and 30 extra passes (R12), the same four east-arm changes | the centre cross's east side, where the packer's crossing meets the FIFO column's wires |
| Top setup after the repair | A0: -79.6 ps at `scan_out[25]`, -56.7 ps at `m_rows_tvalid` and -73.0 ps at `u_packer.reserved` (15 endpoints); B1: -79.3, -56.5 and -73.0 ps (R37) | the repair with only its changed nets routed again (R18), padding of a stopped attempt's cell (R24), the detoured nets' guides replaced by their pins' box (R28, R29c), detoured clock nets routed straight (R29, committed), a second repair round (R31a, committed), a third round (R31c), a last round that only resizes (R34) | two causes: the repair's incremental global route sends the nets it changes round the centre cross's overflow (`wire11146` of the first round drives 29.1 fF at 146.8 ps of slew towards `scan_out[25]`); and the top takes the tiles' `head_valid`, after the tile output and the crossing, straight into the packer's pop decision (the head buffers' `available`, the four-lane AND with `room`, the reservation add and compare, and the head buffers' push, count, pointer and bypass updates) before a register, of which the balance against the tiles' mean insertion accounts for about 27 ps. The miss at `m_rows_tvalid` runs from the core reset register near the die's centre through one buffered net of 54.9 fF to the valid's masking gate beside the east edge (278 ps for net and gate in the flat timing) |
| Top slew | A0: 32 pins over at the slow corner up to 0.462 ns at `u_packer.s2_low[186]/D`, 14 at the typical and 9 at the fast, in both modes; B1: 34, 14 and 9, in both modes (R37) | as for setup | nets in the east arm's box and nets that the repair routed again round the overflow |
| B1 top hold | -8.4 ps at the fast corner into `spare_8_sdfhx1_21`, in both modes (R37) | two spare inverters in series in change 2 (R29, committed) | change 2's flop `spare_8_sdfhx1_21` is clocked with the top's core registers, about 19 ps later since the balance (R33), and its clear comes from the control domain through the spare gates |
| Flat timing, A0 | setup -76.5 ps (slow); hold -0.9 ps (fast, TNS -1.4 ps) in both modes; slow hold +5.7 ps and clk skew 61.9 ps pass (R37) | 13 ps of hold margin in the top's repair (R20, R24), the tile's views derated early in the repair (R31b, stopped), a second repair round (R31a), the fast view at the earliest clock-to-output (R32) and the balance against the tiles' mean insertion (R33), the last two committed | setup as for the top; hold from `u_tile3/head_value_reg[34]` into the head buffer on the south-east tap, among the latest of the top's taps |
| Flat timing, B1 | setup -77.1 ps (slow); hold -8.4 ps (fast, 4 endpoints, TNS -9.8 ps) in both modes; slow hold +5.7 ps and clk skew 61.9 ps pass (R37) | none of its own | setup as for A0; hold the B1 top's miss into `spare_8_sdfhx1_21`, and A0's three paths |

## Targets and results

The table compares the requirements' targets with the measured results.
"Bench" is the sign-off command's bench check on the workload run; R01 to
R37 are the records in `runs/`. Timing is at the slow corner with 5% derates
and 30 ps of setup uncertainty, and hold at the fast corner.

| Target | Required | Measured | Source |
|---|---|---|---|
| Peak rate | at least 0.99 rows per cycle | 0.9982 | bench, workload (R37) |
| Hit latency | at most 12 cycles | 12 | bench, workload (R37) |
| Core clock | 943 ps | A0: tile +6.7 ps, SIGNOFF PASS; top -483.7 ps routed before repair (one detoured reset wire, R35), -79.6 ps after two repair rounds, flat -76.5 ps (R37). B1: tile +6.7 ps, SIGNOFF PASS; top -79.3 ps; flat -77.1 ps (R37) | sign-off, flat-timing |
| Hold | 8 ps uncertainty | A0: tile +4.9 ps; top -20.4 ps before repair (R35), +2.4 ps after it; flat -0.9 ps (fast) and +5.7 ps (slow) (R37). B1: tile +4.5 ps; top -8.4 ps at change 2's flop in both modes; flat -8.4 ps (fast) and +5.7 ps (slow) (R37) | sign-off, flat-timing |
| Port budgets | 380, 425, 520, 940 ps | tile passes; top misses by 79.6 ps at scan_out[25] in functional mode, through the repair's detoured wire buffers, and by 56.7 ps at m_rows_tvalid, from the core reset register near the die's centre through one long buffered net; m_rows_tready and scan_out[19] pass; B1 within 0.3 ps of A0 (R37) | sign-off |
| Insertion and skew | 595 ps, 714 ps, skew 100 ps | A0 flat: clk 441.9 to 503.7 ps, skew 61.9 ps; ctl_clk 408.9 to 418.6 ps, skew 9.7 ps. B1 flat: clk 441.9 to 503.8 ps, skew 61.9 ps; ctl_clk 409.1 to 419.2 ps, skew 10.1 ps. Port skew passes (R37) | flat-timing, sign-off |
| Modes | func, shift at 100 MHz | tile passes both; the top's shift mode misses the slew items of the functional mode at both revisions, and hold by 8.4 ps at B1; flat shift fast hold -0.9 ps at A0 and -8.4 ps at B1 (R37) | sign-off, flat-timing |
| Tile | square, 53%, signals on M1 to M5 | 138.24 um die, 52.6% utilization, routed clean on M1 to M5 and repaired clean, signed off (R37) | flow, sign-off, design-targets |
| Top | near-square, channels at most 12 um, M1 to M7 | 312.12 um die (97,419 um2), channels 11.86 to 11.90 um (R37) | floorplan check, sign-off goals |
| Pin edges | codes and load west, rows east, AXI4-Lite north | as required, held by the floorplan check (R37) | CI, floorplan check |
| SLVT share | at most 32% of cells | tile 9.9%, top 6.4% (R37) | design-targets |
| Static IR drop | at most 1% per level, 2% summed, per rail | tile 0.43%, top 0.67% VDD and 0.57% VSS; summed 0.87% and 1.00% (R37, with four grid via stacks taken out at the A0 top) | sign-off, ir-sum |
| Spare cells | 3% of cell area, within 30 um of every flop | tile 3.18%, 28.0 um; top 3.16%, 28.1 um (R37) | design-targets |
| Tile cells | about 21,000 | 23,121 logic cells at synthesis, 30,221 placed (R36) | sign-off |
| Top cells | about 16,000 | 22,127 logic cells, 29,417 in all after repair (R35) | flow |
| Top routing | no overflow, no violations | A0: overflow 1,615; 93 router violations after seven passes, 60 after repair and the grid clearing; 3 DRC markers, 13 LVS shorts; one M3 gap of 8.0 nm. B1: 4 router violations, no DRC marker, 2 LVS shorts, no M3 gap (R37) | flow, sign-off, short-edge-space |
| B1 gates | under 30 per change | change 1: 12 cells per bank; change 2: 26 cells (23 gates, 3 flops) | eco-gates |
| B1 respin | metal only, signed off | no cell added, moved or resized at either level, XOR on metal and via only (9 layers in the tile, 13 at the top); tile SIGNOFF PASS, top SIGNOFF OPEN (R37) | sign-off, xor |

Figures marked R37 come from runs record R37: both levels rebuilt from an
empty build folder at commits `18ee844` and `b8f99c4`, by the make targets
that `make signoff` calls, repeating R35's layout up to the final stage;
then the tile's four sign-off runs, both top revisions' plain runs, the A0
top's drc check again with `--seed 1`, `make flat-timing` and
`make flat-timing-b1`, `make ir-sum`, `make handoff`, the floorplan
checks, the design targets, the scan shifts of the tile, the XORs and the
short-edge check of every final GDS, each in its own folder. `make
signoff` itself was not run whole, and the top's release runs and the
top's scan shift and reset simulation were not run in R37. Figures marked
R36 come from runs record R36, `make signoff` of commit `d0e5fe1` on R35's build. The
last complete `make signoff` from an empty build folder is R30 (commit
`23cf51f`). Release 1.0's figures are those of R27. CI (`.ci/run`) passed
in fresh clones of `cc890d9`, `7f9caa7`, `7af1987`, `f2a80c7`, `e649c4a`,
`16d10dc`, `eec29e1`, `16e2239`, `6ff46c4`, `143d39f`, `8e4882b`,
`fd89578`, `414b6d2`, `88c6175`, `67749bb`, `62d4eb9`, `dd0bb16`,
`e0a159a`, `32be798`, `073e6ae`, `5819bc3`, `cee1b9d`, `f6e3472`,
`e62d38b`, `f2bebcb`, `651ff10`, `4156e26`, `18ee844`, `b8f99c4` and
`a2d905b` with an empty HOME: 15 or 16 steps in 12 to 39 minutes, each
beside one to three layout or sign-off runs on the same machine
(`18ee844`, `b8f99c4` and `a2d905b`, with the short-edge check's fault
run, 16 steps in 22, 20 and 26 minutes beside the layout and sign-off
runs of both levels).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels, the
unit bench of the lane queues, the four-state reset simulation, the fault
runs of the IR-sum, gate-count and short-edge checks, the tile through
detailed placement with its CI checks, floorplan check and scan shift, and
the early sign-off of both levels, and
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
| `make flat-timing-b1` | the same on the B1 netlists and parasitics of both levels |
| `make ir-sum` | the two levels' IR drop added per rail, from the sign-off reports |
| `make short-edge-space LEVEL=x` | every pair of M1, M2 and M3 edges of a level's GDS on the whole die, failing on a gap under the kit's 18 nm; `SHORT_EDGE_GDS` and `SHORT_EDGE_NAME` name another layout, such as B1's |
| `make short-edge-space-fault` | the short-edge check on small layouts: one without a gap must pass, one with six M3 gaps at short edges and two M2 notches must fail, and a missing file or cell must stop it |
| `make grid-clear-fault` | on the routed tile, a signal wire put 10 nm from a grid via stack must have that stack, and no other, taken out by the final stage's step |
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
