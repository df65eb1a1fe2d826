============================
Platypus-DMU design review
============================

1 Findings
==========

The plan was reviewed against the requirements before design work began, by
reviewers who worked concrete cases through it and recomputed its budgets. It
was then corrected, and the corrected plan was reviewed again. The table below
lists every fault found, R1 to R9 from the first review and C1 to C3 from the
second, with the fix now in the Platypus-DMU specification and the test or run
that covers it. The Murphi models are named messages and lane pipeline, with
their broken variants as in Platypus-DMU specification, section 13.4, and the
bench runs by their test names.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The cache macro has one write enable and no mask. After a load, misses
       on A and then B in one set both read the old ways. Fill A writes A
       beside the old way, fill B writes the old way beside B, and an entry of
       the replaced dictionary ends up valid.
     - high
     - A fill is a read-modify-write from one fill register in two
       lookup-free cycles, with the other way as just read.
     - lane pipeline model (variant M2-1), bench run fill_race
   * - R2
     - Lane 0 misses row r in a busy bank and row r+1 in an idle bank. Both
       banks answer lane 0 in the same cycle with no ready to hold one, a
       value is lost and the head never completes.
     - high
     - Each bank has its own response path to each lane, and the reorder
       buffer takes four responses and one hit per cycle.
     - messages model (variant M1-3), bench runs staggered and random
   * - R3
     - Column 0 repeats one code that misses in bank 2 for 20 rows. Four
       credits are spent in four rows, the credit loop is six to seven cycles,
       and the next misses have neither a credit nor a buffer. One lane also
       feeds a bank at only 0.57 to 0.67 misses per cycle.
     - high
     - Pending-miss FIFO of ``ROB_DEPTH`` entries per lane, and queues at
       least as deep as the credit loop with the full flag in one count bit.
     - messages model, bench runs bank_stream (one lane and four lanes into
       one bank), contention and random
   * - R4
     - The tiles block M1 to M6 and M7 runs north to south only. The 12 um
       east arm has about 500 usable horizontal tracks, and the packed row
       alone needs 512 to 578.
     - high
     - The die is ringed with 12 um channels (about 300 x 300 um) and the
       packed row is split over the east arm and the north and south
       channels.
     - global route trials of the top placement, runs records R04 and R05,
       and the routed tops of R06 and R07. The split was tried with fences
       and raised the total overflow. With the new tile pin plan the top
       overflows by 95,939 (R06) and 96,290 (R07) at the mouths of the centre
       arms and over the tiles; holding the heads' registers in the north and
       south channels raised it (R08, items P2 and P3, open).
   * - R5
     - With 130 um tiles, 12 + 130 + 12 + 130 + 26 = 310 um leaves a 26 um
       strip east of tiles 1 and 3, wider than the 12 um channel limit.
     - high
     - Every gap, at the die edge too, is at most 12 um. The FIFO macros are
       spread along the east channel, or laid along the north and south
       channels, with standard-cell pockets. A single column of eight macros
       cannot escape its 1,664 pins through 3.6 um and is excluded.
     - floorplan check (``make check-floorplan``) on the placed top, with
       channels of 11.84 to 11.92 um. The macros stand upright in one column
       with pockets of about 8.5 um. The east channel still overflows by
       about 800 at global route beside them (runs records R04 to R06,
       open).
   * - R6
     - A lane output register is popped by a registered signal from the top.
       The next row appears two cycles later, so at most 0.5 rows per cycle
       (34 GB/s) leave.
     - high
     - Three-entry head buffer per lane at the top, filled under credits and
       bypassed when empty.
     - bench run workload, figure ``bench_rows_per_cycle`` at least 0.99
       (0.9982 measured)
   * - R7
     - A code beat and the first load beat are accepted in one cycle. The row
       misses on cleared caches and reads tables being written, and the fills
       keep the mixed values. A code stream without pause also keeps a load
       out for the whole next query.
     - high
     - Loads only between queries. After a last beat the codes port is held
       for a cycle that samples the load, and a waiting load goes first once
       rows have drained.
     - messages model (variant M1-2), bench run load_race (load with a code
       beat in one cycle, and in mid-query)
   * - R8
     - Column 1 has base 0x400 and rows stream. A control reset alone clears
       the base, and code 0x0123 reads entry 0x123 in place of 0x523 with no
       error shown.
     - high
     - Lanes use core copies of the bases taken at query start. The control
       reset clears ENABLE, which holds new queries until firmware sets it.
     - bench runs ctl_reset (with an access in the first cycle after) and
       registers
   * - R9
     - The spare flops have no reset pin, so B1's sticky bit 8 powers up at
       random. Cleared by the core reset instead, it would break the rule that
       a core reset keeps the control registers.
     - medium
     - Bit 8 is cleared by the synchronized control reset, and a set wins
       over a write of one in the same cycle. The ECO wires that reset to the
       spare logic.
     - B1 bench runs core_reset (bit 8 kept through a core reset in
       mid-traffic and read as the first access after it) and ctl_reset (bit
       8 cleared by a control reset with rows streaming and read as the first
       access after it), both passing on the patched RTL, and ``make
       reset-x-b1`` on the patched RTL (1,130 samples known, 31 of them
       STATUS bit 8). ``make b1-bench-fault`` and ``make reset-x-b1-fault``
       hold the cases that must fail, with no recorded result. Runs on the B1
       netlist do not exist yet.
   * - C1
     - With queues exactly as deep as the credits, the requests and credits
       in transit keep a queue from ever reaching full, so respin change 1
       would never act.
     - high
     - 12-entry queues under 12 credits with the full flag at 8 entries, so
       a queue passes the flag when lanes contend for its bank.
     - unit bench ``bank_queue_tb`` (``make test-units``), in which each of
       four contending lane queues reaches 11 of 12 entries and sets its flag
       and a lane alone never holds more than one. B1 tile bench run full on
       the patched RTL: the four queues peak at 10 entries each, 265 of 2,652
       grants with a full queue go ahead of round-robin order, 2,580 are made
       among several full queues, and every grant matches the expected lane.
       The B1 top runs bank_stream and contention pass on the patched RTL but
       check rows, not the grant order.
   * - C2
     - A raw reset asserted asynchronously into logic with synchronous reset
       reaches flops in different cycles and can corrupt a domain that is
       running.
     - high
     - Each raw reset passes through plain flops of its own domain, so both
       assertion and release are synchronous.
     - bench runs core_reset and ctl_reset with the reset asserted in
       mid-traffic, four-state reset simulation (``make reset-x``),
       crossings check of sign-off (not yet run on a layout)
   * - C3
     - The register write strobe lasts two core cycles. A FIFO level event in
       the second cycle is erased by a write of one to sticky bit 8.
     - medium
     - In B1 the clear acts only in the strobe's first core cycle, through a
       second spare flop, and a set in that cycle wins.
     - B1 bench runs registers (a one-cycle level event, found with the row
       leaving 10 edges after it entered, placed from two cycles before a
       clear to two cycles after it) and backpressure (a clear while full and
       a clear once drained), both passing on the patched RTL. ``make
       b1-bench-fault`` holds the faulty copies that must fail, with no
       recorded result. Runs on the B1 netlist do not exist yet.

2 Pin plan review
=================

The tile's pin plan was changed after the first layouts (Platypus-DMU
specification, section 9.2, and runs record R05), and the changed plan was
reviewed in the same way. The table below lists what that review found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The pin regions are sized at four, eight and three tracks a pin, but
       the placer keeps only two, so the 384 return values stand in 36.8 um
       of the east edge and 13 to 50 um from the corner stays empty.
     - medium
     - The specification gives the placed spans, not the regions. A wider
       pitch waits for the next tile floorplan.
     - tile detailed route of R05 (no violations at the placed spans)
   * - P2
     - The heads leave at the north and south edges while the head buffers
       and the packer stay at the centre, so each head crosses 43 um east to
       west and 138 um north to south, and the top's overflow rises from
       47,458 to 90,050.
     - high
     - The head buffers and the packer's first stage move to the north and
       south channels between x = 99 and 213 um. Tried by anchors in R08:
       the overflow rose to 117,925 and moved into those channels, so the fix
       is open.
     - top global route trials of R05 and R08 (open)
   * - P3
     - Wherever the packer's second stage stands, one pair's 192 bits cross
       one way and 256 row bits the other, at least 448 nets over about
       290 um in one cycle, and the east channel has no room for them.
     - high
     - The crossing goes on M7 over tiles 1 and 3 and is counted in the
       channel capacity before the packer moves (open).
     - top global route of the next floorplan (open)
   * - P4
     - The die was given as 321.84 um, while 3 x 11.88 + 2 x 138.24 =
       312.12 um.
     - low
     - Figures corrected to 312.12 um and 20,977 um2 of channels.
     - floorplan log of the top (``Floorplan: die 312.12 um square``)
   * - P5
     - M2 has seven tracks in a 0.27 um row (39 nm), so a channel holds
       about 497 usable east-west tracks, not 520.
     - low
     - Capacity table of section 9.4 corrected.
     - top global route resources (``M2 Track-Pitch = 0.0390``)
   * - P6
     - The table-write pins now stand up to 386 um of wire from the load
       register at the west edge, against the 200 um that the tile's
       377 ps input budget assumed.
     - medium
     - The top's timing at the routed views decides whether a register per
       half is needed in the north and south channels (open).
     - top routed timing (open)

3 Budgets
=========

The budgets review also found that ``m_rows_tready`` reaching the FIFO read
enable left under 100 ps. The output stage now has two entries used
alternately, so ``m_rows_tready`` loads only the read pointer copies and the
entries' valid flags. The bench run backpressure covers it, and the rows port
budget at sign-off (not yet run) will cover its timing. The same review
recomputed the tile side, the cache and heap read paths, each half of the
packer's shifter, the clock insertion split, the arbiter loop slack and the
spare-cell areas, and found them within budget.

The bench runs, the two models with their broken variants and the unit bench
named above exist at this revision. The entries marked not yet run or not yet
built have no result. R4 and R5 are open. R9, C1 and C3 are covered on the
patched B1 RTL and wait for the B1 netlists and layouts.

4 Layer plan review
===================

The layer plan was changed so that the tiles route their signals on M1 to M5
and keep M6 for their supply straps, while the top routes east to west on M6
and north to south on M7 over the tiles (Platypus-DMU specification, sections
9 and 10). The changed plan was reviewed in the same way. Pin counts are taken
from the placed spans of section 9.2 at two tracks a pin, and the track and
wire figures from the platform's pitches and resistances, read as figures for
wires of minimum width. Delays are estimates calibrated on the specification's
own 80 ps for 140 um of M6 driven by a BUFx8. The table below lists what the
review found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The centre cross is given no size. Confined to the 11.88 um square
       where the arms meet, its sides hold about 2,100 usable tracks, 500 on
       each of the west and east sides and about 550 on each of the north and
       south sides (M3 330, M5 229 and M7 176 before the 25%). The buses that
       end there cross them 2,582 times: 542 on the west side (responses 214,
       queues 124, heads 204), 1,120 on the east side (the same 542 and the
       packed row's 578) and 460 on each of the north and south sides
       (returns 420, requests 40). The square's 141 um2 cannot hold the
       1,802 flops of the head buffers and the packed row either (525 um2 at
       0.29 um2 each), and spread along the arms they land on the tiles' pin
       fields 3.5 to 86.7 um from each corner.
     - high
     - The head buffers and the packer's pair stages stand in the north and
       south channels, as section 9.2 intends, and the packed-row registers
       at the east ends of those channels near the FIFO macros. The square
       then carries only the two crossbars, 338 of 500 tracks on the west and
       east sides and 460 of about 550 on the north and south sides.
     - top global route with no overflow in the centre cross and at the arm
       mouths, floorplan check of the top's regions
   * - L2
     - Sections 9.3 and 9.4 put the head buffers and the packer at the
       centre, and section 9.2 puts them in the north and south channels. The
       pair crossing of 448 nets over about 290 um exists only in the second
       arrangement, where it runs from the north channel to the south channel
       (312.12 um less two channels). Section 9.4 gives it on M6, which the
       top routes east to west only.
     - medium
     - One arrangement is stated, the one of L1. The crossing then runs on M7
       over tiles 1 and 3 with its repeater in the east arm, 448 of the about
       1,545 usable M7 tracks over a tile, and the heads no longer cross a
       tile.
     - top global route with no overflow, routed top timing of the pair
       crossing at the slow corner
   * - L3
     - Each table-write net has four sinks, one on the north edge of every
       tile. By the route of section 9.4 it has about 790 um of wire (150 um
       to the centre arm, 150 um each way along it and 85 um to each tile's
       pins), and its farthest sink is 385 um from the load register. With
       the one repeater that section 9.4 allows, the estimate is 290 to
       370 ps rather than 220 ps. That leaves at most 87 ps of the 377 ps
       port budget for the load register's clock-to-output delay. The route
       up the north-south arm also adds 140 vertical nets to the 384 return
       values there, about 524 of the arm's 550 usable tracks.
     - medium
     - A register per half in the north and south channels above the centre
       arm (design review item P6), fed from the load register up and down
       the west channel, so that each drives two tile pins over about 85 um
       in one stage and no table write runs along the centre arm.
     - top flat timing at the slow corner on the table-write ports, top
       global route with no overflow in the north-south arm
   * - L4
     - The delay column of section 9.4 takes about 140 um for the packed row
       and the heads. The packed row runs up to about 290 um from the centre
       to the FIFO macros at the ends of the east channel (150 um east and up
       to 140 um north or south), and its leg over a tile can have no
       repeater. The heads run about 190 um (138 um over the tile and 52 um
       along the arm). The estimates are 150 to 170 ps and 100 to 110 ps,
       still within the 870 ps left in the top and the 377 ps port budget.
     - low
     - The column gives the length to the farthest sink, and the packed
       row's drivers are sized for it or repeated in the east channel.
     - routed top timing and the slew check of sign-off on the packed row
   * - L5
     - The top's supply pins are its M7 straps, 0.16 um wide with one VDD
       and one VSS strap in each 10.8 um, and every tile draws its 44 mW
       (69.8 mA, 3.65 uA/um2) through them. A VDD strap over a tile serves a
       10.8 um column, 39.5 uA per um, at 2.5 ohm/um. Fed from above every
       L um, its midpoint drops 12.3 uV x L2, which is the top's whole
       6.3 mV at L = 23 um and 0.23 V if fed only at the tile's edges.
       Section 10 states no feed, and an analysis with its sources along the
       whole pins sees none of this drop.
     - medium
     - The integration notes state the feed, for example the chip's grid
       landing on every M7 strap at most 10.8 um apart (1.4 mV), and the
       top's analysis puts its sources there. Otherwise the straps are
       widened to 0.544 um, the widest in the kit's width table, which allows
       42 um between feeds at about 256 of the 2,160 M7 tracks over a tile.
     - top static IR with its sources at the stated feed points
   * - L6
     - The top's route settings still carry the earlier plan's overflow.
       Global route goes on over capacity (``allow_congestion``) and detailed
       routing stops after its second pass (``detail_route_passes``), which
       last left 63,922 violations, so a top that still overflows reaches
       sign-off with violations instead of failing at global route. The
       tile's 15% capacity reduction rests on runs with M6, while on M1 to M5
       the tile keeps 5,913 of its 7,410 horizontal tracks.
     - medium
     - The top's global route fails on overflow, its detailed route runs the
       tile's 64 passes, and repair at global route returns once the overflow
       is gone. The tile's reduction is measured again on five layers.
     - top global route with no overflow, top detailed route with no
       violations, tile sign-off on M1 to M5
   * - L7
     - The return values are spread from a start of 2.0 um plus whole
       pitches of the groups below them, at four M4 tracks (0.192 um) a pin.
       Every pin centre therefore lies 0.032 um past a multiple of 0.048 um,
       while the platform's M4 tracks start at 0.012 um. ``place_pin`` snaps
       a pin to a track only with ``-force_to_die_boundary``, so all 384 pins
       stand 20 nm off the M4 tracks in the tile and in the top.
     - low
     - The start of the spread is rounded to an M4 track (0.012 um plus a
       multiple of 0.048 um), or the pin command snaps each pin.
     - floorplan check that every M4 pin centre lies on an M4 track, tile and
       top detailed route with no violation at the return pins
   * - L8
     - The tile's macro grid keeps a halo equal to the 2.0 um placement halo,
       the arrangement in which the top's channel-edge rail lost its vias and
       dropped 166 mV (Platypus-DMU runs, R10). The rail nearest the cache's
       halo lies at 88.83 um, 34 nm outside the halo edge at 88.864 um, and
       the one below the heaps 94 nm outside. A cache moved down by one
       0.048 um track puts that rail inside the halo.
     - low
     - The grid halo is half the placement halo, as at the top.
     - tile static IR with no instance beyond the tile's 1.0% share
   * - L9
     - The top's M6 wires over a tile lie directly above the tile's M5
       signals, while each level is extracted with its own layers only (the
       abstract is an obstruction, not metal). The coupling between the two
       is in neither parasitics file, so the flat timing across the hierarchy
       misses it on both sides. If the neighbouring layer moves a wire from
       0.15 to 0.19 fF/um, a 140 um crossing gains about 6 fF.
     - low
     - One tile is extracted flat under the routed top, and its nets are
       compared with the tile's own extraction before sign-off.
     - flat extraction of a tile under the routed top, compared with the
       tile's own
   * - L10
     - The region table of section 9.3 places the top's spare-cell clusters
       in the south channel only, while top flops stand in every channel and
       at the centre. A control flop in the north channel would be about
       290 um from them, against the 30 um limit.
     - low
     - The table names spare-cell clusters along every channel that holds
       flops.
     - check of the 30 um spare-cell distance on the placed top

The review also worked the following cases and found them sound. The capacity
table recomputes, with 2,160 M6 tracks over a tile less 663 under the straps
leaving 1,497, or 1,120 after the router's 25%, and 667 and 500 in a channel.
Over a tile the planned loads stay inside this, about 353 of 1,120 M6 tracks
over tile 1 (half the packed row and the lane inputs of tiles 1 and 3) and
about 840 of 1,545 M7 tracks (heads 102, pair crossing 448, packed-row legs
289). The 80 ps crossing agrees with 1.7 kohm and 25 fF, whose wire term alone
is about 16 ps, and 220 ps covers two such stages with margin. A return net
has about 244 um of channel wire to four sinks and an estimated 135 ps at
most, and the pair crossing's 220 ps with a shifter half fits the 870 ps left
in the top after uncertainty and derate. In the tile, the return band's
73.7 um holds 1,535 M4 and 1,617 M2 tracks for its 384 nets and ends 2.2 um
below the cache's halo. The blocked pocket (26.7 x 51.1 um, 1,366 um2) leaves
the utilization at 52.8% and the standard cells at about 39% of the free core.
In the grid, a tile's M6 VDD strap drops 0.19 mV between M7 feeds 10.8 um
apart, and its M5 segments of 2.7 um drop less. The about 650 crossings per
rail and tile carry 0.11 mA each, under 1 mV for a crossing resistance below
9 ohm. The split of 6.3 mV per level and the macro table (44.4 mW in all,
15.1 mA per tile) add up. The channel rails and via stacks were not worked,
since the platform's resistances for M1 to M3 and the vias were not used.

The runs since give the following status. L7 is fixed: the spread return
pins stand on M4 tracks, and the tile's routes of R11 and R14 left no
violation at them. L6 is fixed in part: the top's detailed route runs 64
passes, while its global route still goes on over capacity, since three
trials left 342 to 5,225 of overflow at the east arm's centre end (runs
record R12), and repair at global route is off because it had not finished
after 85 minutes (runs record R13). On five layers the tile's 15% reduction
gave no overflow at global route (R11, R14). L1 stays open: holding the
heads and pair stages in the north and south channels, its proposed fix in
part, tripled the top's overflow (R12, trial B). L5 is answered in the
integration notes, which state the chip grid's feed on every M7 strap at
most 10.8 um apart. The other findings are open.

5 B1 plan review
================

The plan of respin B1 (Platypus-DMU specification, section 12, and interface,
section 9) was reviewed in the same way, with the B1 patches of the RTL and
the benches. Gate delays are estimated at 15 to 25 ps for a simple ASAP7 gate
at the slow corner, against the 943 ps period. Bench results come from runs of
the patched RTL at this revision. No B1 netlist or layout existed, so nothing
of B1 was timed or simulated at gate level. The table below lists what the
review found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Change 1 puts a NAND2, a NOR2, an inverter driving four gates and an
       OA21 between each full flag and the arbiter, and one OA21 after each
       not-empty flag. The four levels add 60 to 100 ps at 15 to 25 ps a
       gate, and nearer 150 ps at the 20 to 45 ps that the tile's own timing
       reports show for x1 cells at light load (INVx1 20.6 ps, NAND2x1
       44.6 ps). The wire to the arbiter's cluster and back adds about 20 to
       40 ps for x1 drivers. Of the 300 ps that section 12.2 keeps on the
       pointer loop, 110 to 220 ps remain, so the loop closes. The masked
       requests also feed, in the same cycle, the queue pops and counts that
       form the next full flags, the credits, the ``granted`` flag that
       starts the offset table read, and through the grant the head
       multiplexer that drives the offset table's address. No slack is given
       for these, and the tile's worst path at sign-off had 70.6 ps (runs
       record R09).
     - medium
     - The specification gives the A0 routed slack of every path from a full
       or not-empty flag through the grant (pointer, queue count, credit,
       offset table address and enable), and each must exceed the 190 ps
       estimated with the tile's gate delays and wire.
     - slow-corner setup of the B1 tile database at its sign-off: +6.7 ps,
       SIGNOFF PASS (runs record R27)
   * - E2
     - Section 12.1 stocks each cluster with inverters, NAND2, NOR2, AOI and
       OAI cells, while the tables of section 12.3 use OA21, AO21 and AO22,
       which are none of these. With the cells of section 12.1 alone, each
       OA21 becomes an OAI21 and an inverter, so change 1 takes 12 cells a
       bank and each full flag passes five levels.
     - low
     - Section 12.1 lists the recipe that the flow places per copy: four each
       of NAND2, NOR2 and INV, two each of AO21, AO22, OA21 and OA22, and two
       scan flops. At two OA21 a copy the arbiter's cluster needs two copies,
       and as the first cluster it holds six of the tile's 51.
     - spare-cell report of the tile's placement (``Spares: 10 clusters, 51
       copies``), gate count of each change in the B1 databases by the B1
       sign-off goals: 12 cells a bank and 24 at the top (R27), 26 at the
       top with the inverter pair of E4 (R29)
   * - E3
     - While another queue of its bank is full, a request in a queue below
       eight entries waits with no stated bound. At ``ROB_DEPTH`` 12 the
       other lanes' requests that can reach the bank in that time come from
       rows r-11 to r+11 around the waiting row r, at most 23 per lane, so
       the wait is at most 69 grants to other lanes, against 3 in A0. The
       bound holds only because the top admits each row to all four lanes.
       The A0 tile bench, whose other lanes request whenever they hold
       credits, passes on the A0 RTL with seed 1 but on the B1 RTL stops in
       its contend phase at the 60,000-cycle watchdog with seeds 1, 2 and 3.
     - low
     - Interface section 9.1 gives the bound, 3 x (2 x ``ROB_DEPTH`` - 1)
       grants to other lanes, and says that it rests on the shared row
       order. The tile bench reports the longest wait of a queue below its
       flag and fails above the bound.
     - every run of the B1 tile bench, which fails a wait above 69 cycles.
       Run full passes lane 0 over below its flag 823 times, with a longest
       wait of 34 cycles. ``make b1-bench-fault`` shows the check failing on
       a copy of the bench whose contending lanes ignore the rows in flight.
   * - E4
     - The clear leaves ``ctl_clk`` registers at a ``clk`` edge that
       coincides with a ``ctl_clk`` edge, and ``high_clear_seen`` must not
       take it at that same edge. If it does, the delayed clear is already
       high in the clear's first cycle and no write of one clears bit 8. The
       clocks are edge aligned at the pins, and the flat insertion of runs
       record R07 (``clk`` 401.0 to 520.6 ps, ``ctl_clk`` 422.9 to 441.7 ps)
       lets a ``clk`` sink lag a ``ctl_clk`` sink by 97.7 ps, so this path
       needs at least 106 ps plus the flop's hold time. A clock-to-output of
       about 77 ps (SDFHx1 in the tile's timing reports) and the decode's
       four levels give about 140 to 180 ps at the slow corner, and the fast
       corner was not estimated. A0 repairs such paths with buffers, which B1
       cannot add, and the plan keeps no spare for it. The read of bit 8 in
       the other direction needs only 49 ps plus the hold time.
     - medium
     - The specification states the minimum delay of the clear path (the
       largest lag of a ``clk`` sink behind a ``ctl_clk`` sink, 8 ps and the
       hold time), and change 2 counts a spare inverter pair for a hold
       repair on the clear.
     - hold at both corners of the B1 top database at its sign-off: -0.55 ps
       at the fast corner from ``u_control.write_word[0]`` into the delayed
       clear's flop ``spare_8_sdfhx1_20`` without the pair (R26, R27). With
       the inverter pair in change 2 (23 gates and three flops) the B1 top
       of R29 has no hold miss at the delayed clear's flop
       (``spare_8_sdfhx1_21``), whose path the flow's own timing reads at
       +3.1 ps; its sign-off run's hold misses are A0's.
   * - E5
     - Section 12.3 takes the two flops from the clusters beside the FIFO
       occupancy counter and beside the status register, whose logic runs on
       ``ctl_clk``, and section 12.1 does not say which clock's leaves the
       spare flops sit on. A flag flop on a ``ctl_clk`` leaf samples every
       other ``clk`` edge. A level of 56 rows for one ``clk`` cycle that ends
       between two ``ctl_clk`` edges is then lost, and the delayed clear lags
       by a whole ``ctl_clk`` cycle.
     - low
     - Section 12.1 states that every spare flop at both levels hangs on a
       ``clk`` leaf chosen by the clock tree builder and lies on a ``clk``
       chain (top chains 20 to 26), as the flow places them, so no
       ``ctl_clk`` spare flop exists.
     - scan chain report of each level's placement, crossings check of the
       B1 top at sign-off, which passes (R27)
   * - E6
     - In B1 the two flops stay on their ``clk`` chain, with scan input and
       scan enable as in A0. A scan shift at 100 MHz passes chain data
       through the flag, so bit 8 afterwards holds the last bit shifted into
       it. The control reset clears it only through the data input, with
       scan enable low, and a core reset leaves it. Neither section 12 nor
       interface section 9.2 says what bit 8 reads after scan shift.
     - low
     - Interface section 9.2 states that bit 8 is unknown after scan shift
       until a control reset or a write of one. The scan shift simulation
       runs on the B1 netlists, whose chains pass through the two flops as
       in A0.
     - ``make scan-shift`` on the B1 netlists of both levels, which flushes
       every chain (R27's build)
   * - E7
     - The clear decode reads nine signals (six word bits, data bit 8, strobe
       bit 1 and ``write_ready``), and a tree of two-input gates over nine
       signals has eight gates, not six. The STATUS select of the read path
       is an A0 net only if synthesis kept a decode of word 1 shared by bits
       2 to 0. Otherwise a six-bit compare adds about five gates. Change 2
       then takes 17 to 22 gates and two flops, not 15.
     - low
     - The table of section 12.3 counts eight gates for the decode and names
       the A0 net used as the STATUS select. Both totals stay under 30, and
       two recipe copies hold the 13 NAND2 and NOR2 cells that change 2 then
       needs.
     - gate count of change 2 in the B1 top database: 21 gates and 3 flops
       (R27); 23 gates and 3 flops with the inverter pair of E4 (R29)
   * - E8
     - A read of STATUS and a write of one to bit 8 are accepted at the same
       ``ctl_clk`` edge E. The clear acts at ``clk`` edge E-1 and the read
       returns the flag as it stood after E-1, so it reads 0 unless a level
       of 56 or more set it again. Interface section 10 has a read and a
       write of one register in one cycle return the value before the write.
     - low
     - Interface section 10 keeps its rule for every register, and section
       9.2 now states it for bit 8. A third spare flop holds the flag of the
       previous ``clk`` cycle, and a read returns the flag of either of the
       last two cycles. The flag falls only at a clear or in a control reset,
       which refuses reads, so the two differ only for a read accepted at the
       edge of a clear, which then returns the value before the write. The
       proposed gating by the clear and the delayed clear would change no read
       and was left out. The read path's inverter, OA21 and AO21 take the
       place of its NAND2, NOR2 and AO21, so change 2 takes 21 gates and three
       flops (specification, sections 12.2 and 12.3).
     - B1 bench run registers, which sets bit 8 with 56 rows, drains the FIFO
       and accepts a STATUS read at the edge that accepts a write of one to
       bit 8. It passes on the patched RTL. ``make b1-bench-fault`` shows it
       failing on a copy whose read leaves out the flag of the previous
       cycle.
   * - E9
     - No target runs the patched tile bench, with phase full and the grant
       check, to a pass. ``make b1-bench-fault`` runs it on the A0 RTL only,
       where it must fail, and the B1 design files name only the top-level
       bench. The A0 copy of the tile bench cannot stand in for it, since on
       the B1 RTL it stops at its watchdog with seeds 1, 2 and 3 (item E3).
     - medium
     - The partition's B1 design file names the patched tile bench, as the
       A0 design file names the A0 one, with the A0 runs and run full.
     - function checks of the partition's B1 sign-off (bench, coverage and
       mutants) on the patched RTL

The review also worked the following cases and found them sound. A lane queue
holds 12 entries under 12 credits whatever the grant order, and its full flag
is set from 8 to 12 entries, so a full queue is never empty. The masked
request vector is therefore nonzero exactly when a queue holds a request, no
empty queue is popped and no queue overflows, which the B1 tile bench's
occupancy checks confirm. The grant and the pointer update stay in one cycle,
since the mask sits ahead of the unchanged arbiter. The register file raises
``write_ready`` for one ``ctl_clk`` cycle and takes the next write only after
the response, so ``high_clear`` is low for at least one ``ctl_clk`` cycle
between two clears and the delayed clear is low in every clear's first cycle.
A set and a clear in one cycle leave the flag set. A control reset alone
clears the flag through its data input ahead of any set. A clear decoded from
a write that the port refuses as that reset asserts changes nothing, since the
reset clears the flag in the same cycles. A core reset alone leaves the
status block's flops and drops ``FIFO_LEVEL`` to 0. At power-up the flag has
no reset pin, and the control reset forces its data input low. The ``clk``
capture at the edge between two ``ctl_clk`` edges has 872 ps
(943 - 30 - 40.7) before its setup time on the insertion of R07, enough for
an unbuffered wire of several hundred micrometres driven by a spare gate.
``FIFO_LEVEL`` reaches 66 with the FIFO and the output stage full (B1
backpressure run), and bit 6 of the level covers 64 to 66. Both changes stay
under 30 gates with the counts of items E2 and E7.

E8 is fixed in the patched RTL and in the change script. The B1 top's sign-off
was run on the patched RTL for its function checks alone, and with their open
items removed, bench, coverage and mutants pass. All 12 bench runs pass, run
registers among them, coverage reaches 98.9% of lines and 96.6% of branches,
and the benches catch 30 of 30 drawn mutants and 18 of 20 in control logic.
The two survivors lie in the tile's credit count and pending-miss FIFO,
outside both changes. ``make b1-bench-fault``, ``make reset-x-b1`` and ``make
reset-x-b1-fault`` pass.

The top's spares are enough for the fix. The placement of runs record R13 has
50 recipe copies in 31 clusters (1,100 spare cells, 100 of them flops), and
the clusters beside the FIFO level and the read data register take two copies
each. Each of them holds four flops, eight each of NAND2, NOR2 and inverters,
and four each of AO21 and OA21, against the three flops, seven NAND2, six
NOR2, two inverters, four AO21 and two OA21 of change 2.

The top's B1 change stage was run on a copy of R13's routed and repaired top,
an older database than the current flow builds, with the A0 tile abstract kept
beside it. The change script found every A0 net it needs, took its 21 gates
and three flops from clusters 0, 1, 8 and 15, all along the centre column
between the FIFO level and the control registers, and marked 52 nets for
routing. The new flop (``spare_1_sdfhx1_42``) keeps its ``clk`` leaf and its
place in chain 25. With the router stopping after its seventh pass, as the
top's settings now give, the stage took two hours on two threads and left 304
violations, against 624 in R13's database. Of these, 298 lie in the 20 um
square at x 180 to 200 um and y 140 to 160 um that R13 left congested, and
none is on a changed net. The final netlist keeps R13's 29,143 cells. ``make
eco-gates`` on it and on the B1 tile of R19 counts 12 cells for change 1 and
24 for change 2 (21 gates and three flops), both under 30.

The timing of the change on that database, with its extracted parasitics and
the A0 tile views, is given below.

=====================================================  ======  =====  ========
Path                                                   Corner  Check  Slack
=====================================================  ======  =====  ========
worst path through the change                          slow    setup  292.5 ps
flag into the new flop                                 fast    hold   40.8 ps
new flop into ``s_axil_rdata_reg[8]``                  fast    hold   55.8 ps
``u_control.write_word[5]`` into the delayed clear     fast    hold   -8.0 ps
=====================================================  ======  =====  ========

The hold miss passes through the clear decode and is the case of E4, which
stays open. No B1 netlist was simulated.

The B1 top was later built on the routed top of R24 (R26) and again by
``make signoff`` (R27), with a hold miss of 0.55 ps on the clear path. Change
2 then took the spare inverter pair that E4 counts, and the B1 top built on
the A0 top of R29 has no miss on that path. The other items are covered by
the runs named in the table.
