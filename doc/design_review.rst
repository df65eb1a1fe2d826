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
     - B1 bench runs core_reset and ctl_reset, and a four-state reset
       simulation of B1 (B1 bench, not yet built)
   * - C1
     - With queues exactly as deep as the credits, the requests and credits
       in transit keep a queue from ever reaching full, so respin change 1
       would never act.
     - high
     - 12-entry queues under 12 credits with the full flag at 8 entries, so
       a queue passes the flag when lanes contend for its bank.
     - unit bench ``bank_queue_tb`` (``make test-units``), in which each of
       four contending lane queues reaches 11 of 12 entries and sets its flag
       and a lane alone never holds more than one, B1 bench run bank_stream
       for the grant order (not yet built)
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
     - B1 bench runs registers and backpressure (B1 bench, not yet built)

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
built have no result. R4 and R5 are open, and R9 and C3 wait for the B1
bench.
