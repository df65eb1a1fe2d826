==========================
Platypus-DMU specification
==========================

1 Design
========

1.1 Function
------------

Platypus-DMU is the dictionary-to-row materializer of a data-warehouse scan
accelerator. The accelerator holds 16 copies, one per scan pipeline. The scan
decoder and the chip DMA sit to the west of each copy and the row writer to the
east.

Each input beat carries one row of four 16-bit dictionary codes, one per
column. A code plus its column's 12-bit base, modulo 4,096, gives a dictionary
index. The index selects an offset and a length in an offset table, and the
value, up to 12 bytes, is read from a byte heap. The four values are packed
into one 64-byte output row behind a 16-byte fixed part that carries the row
number and each column's offset and length. The code, row, dictionary, load and
register formats are given in Platypus-DMU interface.

At peak one row enters and one row leaves in every core cycle. With the
0.943 ns cycle (1.0604 GHz) this is 64 B x 1.0604 GHz = 67.9 GB/s. The peak
holds while lookups hit in the caches. Each bank serves one miss per cycle.

The design is built in ASAP7 and every target holds at the slow corner (SS,
0.63 V, 100 C). The SRAM macros (``fakeram7_64x256``, ``fakeram_256x128`` and
``fakeregfile_64x64``) have typical-only views. Every figure that rests on
their timing or power is therefore an estimate.

1.2 Levels
----------

The block has two levels, listed below. Tile k holds lane k, which serves
column k, and bank k, which holds the dictionary entries whose index has k in
its two low bits.

=========  ============  ======================  ==========================================
Level      Module        Instances               Contents
=========  ============  ======================  ==========================================
top        ``dmu``       one                     input stage, request and response
                                                 crossbars, head buffers, packer, output
                                                 FIFO and output stage, load, control,
                                                 reset synchronizers
partition  ``dmu_tile``  ``u_tile0`` to          one lane and one bank with their four
                         ``u_tile3``             SRAM macros
=========  ============  ======================  ==========================================

The size estimates were about 21,000 placed cells per tile and about 16,000 at
the top, with 16 macros in the tiles and eight at the top. The first synthesis
gives 26,201 cells per tile at the ``ROB_DEPTH`` of section 2.3 and about
22,465 cells at the top without its tiles.

1.3 Data flow
-------------

The input stage in the west channel registers each code beat and gives the row
its reorder slot, which is a running count of the rows accepted since the core
reset, modulo ``ROB_DEPTH``. Each column's code goes to its lane. The lane adds
its core copy of the column base and looks the index up in its cache. A hit
goes straight into the reorder buffer. A miss waits in the lane's pending-miss
FIFO until the lane holds a credit for the bank given by the index's two low
bits, and then passes through the request crossbar into that bank's queue for
the lane. The bank arbiter picks one queue per cycle and the bank reads the
offset table, then both heap macros, and the byte rotator cuts the value out.
The response crossbar returns the value to the lane that asked, where it
completes the reorder slot and is filled into the cache. Each lane pops
complete reorder heads in slot order into a head buffer at the top. The packer
pops the four head buffers together, builds the row and writes it into the
64-row FIFO, from which the output stage sends it.

The units are listed below with their level and memories.

=================  =====  ======================================================
Unit               Level  Contents
=================  =====  ======================================================
lane               tile   index adder, 2-way 64-set cache (one
                          ``fakeram7_64x256``), pending-miss FIFO, reorder
                          buffer in flip-flops
bank               tile   four lane queues, round-robin arbiter, offset table
                          (one ``fakeram_256x128``), heap (two
                          ``fakeram_256x128``, even and odd 16-byte words), byte
                          rotator
request crossbar   top    one register per lane, routes a miss to the bank of
                          its index
response crossbar  top    one register per bank, routes a value to the lane that
                          asked
head buffers       top    three entries per lane, filled under credits
packer             top    prefix sum of the four lengths, 384-bit byte shifter,
                          fixed part
output FIFO        top    64 rows in eight ``fakeregfile_64x64``, each holding
                          64 bits of the row
output stage       top    two entries on ``m_rows``, written and read
                          alternately
input stage        top    query and load state, slot allocation, row count,
                          tlast FIFO of ``ROB_DEPTH`` entries, column base
                          copies
load               top    writes the load beats into the offset tables and heaps
control            top    AXI4-Lite registers on ``ctl_clk``
=================  =====  ======================================================

2 Pipeline
==========

2.1 Hit path
------------

The hit path is registered at the edges below, counted in core cycles from the
edge that accepts the code beat. The latency rule that it meets is given in
Platypus-DMU interface, section 2.4.

====  ====================================================  ====================
Edge  Register                                              Location
====  ====================================================  ====================
0     input stage, with the lane valid, code, slot, last    top, west channel
      flag, base copies and in-flight count
1     tile input registers, tlast FIFO entry at the top     tile, interface edge
2     cache address latched by the macro, with the index    tile
      adder and port multiplexer ahead of it
3     lookup result, tag compare with the valid flops and   tile
      way select
4     reorder slot                                          tile
5     reorder head output                                   tile, interface edge
6     head buffers (bypassed while empty), values and       top, centre
      lengths in the packer's first stage, head credit
7     first half of the shifter and prefix sums, tlast      top, centre
      FIFO read, row leaves the in-flight count
8     packed row, with the second half of the shifter, the  top, centre
      fixed part and the row number
9     FIFO macro write                                      top, FIFO macros
10    FIFO read enable and address                          top, FIFO macros
11    output entry, ``m_rows_tvalid`` high                  top, east channel
12    output handshake                                      east edge
====  ====================================================  ====================

No edge is spare, and a row whose lookups hit on an idle block completes its
handshake at edge 12, the limit. The prefix sum was first placed at edge 6. It
sits at edge 7 beside the first half of the shifter, so that edge 6
registers the values and lengths taken from the head buffers and the pop
decision taken from ``head_valid``, and the latency is unchanged. Every tile port is registered inside the tile. Edges 1
and 5 sit at the tile's interface pins, and no path crosses the tile boundary
without a register on both sides.

2.2 Miss path
-------------

A miss leaves the hit path at edge 3 and returns to it nine edges later, so a
row with one miss to an idle bank reaches its head register at edge 14. The
edges of the miss path are listed below.

====  ==================================================================
Edge  Register
====  ==================================================================
3     miss detected in the lookup result
4     request register (tile output), with the pending-miss FIFO
      bypassed while empty, slot marked waiting, ``miss_event``
5     request crossbar (top)
6     bank queue input (tile input)
7     lane queue written
8     arbiter grant and queue pop, ``queue_credit``, offset table
      address latched by the macro
9     heap addresses latched by both heap macros
10    response register after the byte rotator in one stage (tile
      output)
11    response crossbar (top)
12    return register (tile input)
13    reorder slot complete, fill register loaded
14    reorder head output (tile output)
====  ==================================================================

The row then follows the hit path from edge 6 on, nine edges later. The value
is written into the cache by a separate read-modify-write from the fill
register (section 4).

2.3 Sizing parameter
--------------------

``ROB_DEPTH`` sets the reorder buffer entries per lane, the pending-miss FIFO
entries per lane, the depth of the input stage's tlast FIFO and the number of
rows in flight, which equals ``ROB_DEPTH``. A row is in flight from the edge
that accepts its code beat to the edge after the packer's pop. The
requirements accept 12 to 18 and plan 16.

A row whose four lookups hit is in flight for seven cycles (edge 0 to edge 7).
A row with one miss to an idle bank is in flight for 7 + 9 = 16 cycles. With
12 slots the input therefore stops for about five cycles behind an isolated
miss, and for one cycle with 16 slots. The reorder buffer is the largest flop
group of the tile (section 11.1), so ``ROB_DEPTH`` moves the tile size most.

``ROB_DEPTH`` was set from the first synthesis of the tile, which gave the
counts below.

=============  ===========  =================================  =====
``ROB_DEPTH``  Logic cells  With buffers and tie cells         Flops
=============  ===========  =================================  =====
16             27,412       30,937                             4,331
12             23,121       26,201                             3,806
=============  ===========  =================================  =====

Both are above the estimate of about 21,000 cells per tile. Of the accepted
values from 12 to 18, 12 is the nearest to that estimate, so ``ROB_DEPTH`` is
12 and at most 12 rows are in flight.

3 Flow control
==============

3.1 Reorder slots
-----------------

A row takes the same reorder slot in every lane. The input stage counts rows in
flight and stops accepting beats at ``ROB_DEPTH``. A slot is then always free
when a row arrives, and a miss always has its slot waiting. Responses are
therefore never held back.

Every bank has its own response path to every lane, because two or more banks
can answer one lane in the same cycle. The reorder buffer accepts up to four
responses and one hit per cycle. They always fall into different slots,
because a row has exactly one lookup per lane.

3.2 Pending misses and queue credits
------------------------------------

Each lane has a pending-miss FIFO of ``ROB_DEPTH`` entries holding the entry
number, bank and slot of each miss. The oldest miss leaves when the lane holds
a credit for its bank, and misses leave in order. Each lane holds 12 credits
per bank after reset and a request spends one. A bank returns a credit to the
lane each time it pops that lane's queue. The crossbar registers carry no ready
signal.

The queue sizes are given below.

==========================  ================================  ========
Item                        Definition                        Value
==========================  ================================  ========
``QUEUE_DEPTH``             entries per lane queue            12
credits                     per lane and bank after reset     12
``QUEUE_FULL``              occupancy at which the full flag  8
                            sets
full flag                   bit 3 of the queue's 4-bit count  1 flop
credit loop                 request to returned credit        6 to 7
                                                              cycles
==========================  ================================  ========

Because the credits exceed the credit loop, one lane alone can keep a bank busy
in every cycle. A lane alone in a bank is served in the cycle after each
request is written, so its queue never holds more than one entry. Two or more
lanes that share a bank are each served at half a cycle or less, so their
queues fill toward the 12 credits, less the three or four in transit, and pass
eight. With four lanes contending, each queue reaches 11 entries. The full flag
therefore sets under contention, which is where respin B1 acts (section 12.2).
The flag is a single register bit (``u_bank.queue_full[j]`` or a name of the
same form) so that the B1 change can use it without logic ahead of it. The A0
arbiter does not read it.

3.3 Bank arbiter
----------------

Each bank arbiter is round-robin with a one-hot pointer. It grants and updates
its pointer in the same cycle, and after granting lane j the lane after j has
priority. Each grant pops the queue, returns a registered credit to the lane,
and starts the offset table read. The loop keeps at least 300 ps of setup slack
at A0 sign-off, because respin B1 adds logic to it.

3.4 Head buffers
----------------

Each lane pushes its complete reorder heads into a three-entry head buffer at
the top, under credits, and starts with three credits after reset. The packer
pops the four head buffers together and bypasses a buffer while it is empty. A
credit returns from the packer's pop through a register at the top and the
tile's input register, and the lane spends it in the cycle after that register
is loaded. The lane can therefore push again three cycles after it spent the
credit. Three entries therefore keep one row per cycle. A pop signal sent
back into the tiles instead would close a two-cycle loop and halve the peak
rate (Platypus-DMU design review, R6).

3.5 Output FIFO and output stage
--------------------------------

The packer writes each row into the 64-row FIFO, whose eight
``fakeregfile_64x64`` macros each hold 64 bits of the 512-bit row. The output
stage has two entries, which are written and read alternately. A row read
from the FIFO goes into the entry at the write pointer, and ``m_rows`` shows
the entry at the read pointer. ``m_rows_tready`` therefore
reaches only the 33 copies of the read pointer and the two entries' valid
flags, and never the FIFO read enable or the wide entry enables in the
same cycle. ``m_rows_tkeep`` is not stored. It is rebuilt in the output stage
from bytes 10 and 11 of the row, the offset and length of column 3, whose sum
is 16 + L. When the FIFO is full
the packer holds, the head buffers and reorder buffers fill, and the input
stops once ``ROB_DEPTH`` rows are in flight. No row is dropped.

4 Cache
=======

Each lane has a 2-way, 64-set cache in one ``fakeram7_64x256``. The set is
``index[5:0]`` and the tag ``index[11:6]``. One macro word holds both ways of a
set in the layout below.

====================  ==============================
Bits of way w         Contents
====================  ==============================
128w+95 to 128w       value, byte 0 in the low byte
128w+99 to 128w+96    length
128w+105 to 128w+100  tag
128w+127 to 128w+106  zero
====================  ==============================

The valid bits (two per set) and one LRU bit per set are flip-flops, which lets
a load clear every valid bit in one cycle. A fill goes into an invalid way, way
0 first, or else into the LRU way, chosen when the fill is written. A hit or a
fill makes its way the most recently used. A load's clear leaves the LRU bits
as they are.

The macro has one write enable and no bit mask, so a fill writes both ways of
its set. A fill is therefore a read-modify-write from one fill register. It
reads the set in a cycle without a lookup, and writes the set back in the next
cycle without a lookup, with the new way beside the other way as read. When a
lookup takes the cycle after the read, the fill register keeps the other way
and the write waits. Lookups have the macro first. The tag compare uses the
valid bits of the compare cycle with data read one cycle earlier, which is safe
because a fill writes only in a cycle without a lookup.

A newer response replaces a fill that has not yet read its set. A response
that arrives in the cycle in which the fill reads its set, or later and before
the fill writes, is not filled, because replacing the fill there would write
one set's data into another. A response that arrives in the cycle in which the
fill writes is taken into the register as it frees. When several responses
arrive in one cycle, the one from the lowest bank number is filled and the
others are not. A fill whose entry is already valid in its set is dropped
rather than written twice. Two misses on one entry can still leave it in both
ways, which is harmless because both hold the current value and way 0 is
read. The tile also cancels its fill on ``cache_clear``. A response that is
not filled still completes its reorder slot, so the only visible effect is a
later miss that would otherwise have hit. A blind fill would write back the
other way's old contents and could mark an entry of a replaced dictionary
valid (Platypus-DMU design review, R1).

A stream of misses without a gap leaves a fill no lookup-free cycle. After a
load, lookups therefore keep missing until the input stalls on ``ROB_DEPTH``
rows in flight, and the fills are written in the cycles of that stall.

5 Dictionary layout
===================

The dictionary has 4,096 entries. Entry e is held in bank ``e[1:0]``, which
holds 1,024 entries.

The offset table of a bank is one ``fakeram_256x128``. Word ``e[11:4]`` holds
four 32-bit fields, one for each entry of the word, and field ``e[3:2]`` gives
the entry's byte offset in the bank's heap and its length.

The heap of a bank is 8,192 bytes in 512 words of 16 bytes, spread over two
``fakeram_256x128``. Word W is held in the even macro when W is even and in the
odd macro when W is odd, at macro address ``W[8:1]``. A value starts at any
byte and is at most 12 bytes long. It lies within words W and W + 1, where W
is ``offset[12:4]``. These two words always sit in different macros, so the
bank reads both in one cycle and the rotator takes 12 bytes from the 32-byte
window starting at ``offset[3:0]``. Bytes at and beyond the length are zero. A
value may run from word 511 into word 0.

The bit formats of the offset fields, the heap bytes and the load beats are
given in Platypus-DMU interface, section 3.

6 Queries and loads
===================

A query is a run of code beats that ends with a beat with ``s_codes_tlast``. A
dictionary load is taken only between queries, and a lookup never meets a load
write on a macro. After the last beat of a query the codes port is held not
ready for at least one cycle, in which the block samples ``s_load_tvalid``. A
waiting load blocks further code beats. Its beats are accepted once no row is
in flight and no miss or fill is pending in any tile (the tiles'
``fill_pending`` outputs), and code beats resume after its last beat. A load
that arrives during a query waits for the query's last beat. A code stream
therefore cannot keep a load out past one query (Platypus-DMU design review,
R7).

The load path registers each beat and sends it to the tile of the beat's bank
as one table write. On the first beat of a load every lane clears all its
cache valid bits.

Each lane uses a core-domain copy of its column base. Every core edge samples
the BASE registers and ``CONTROL.ENABLE``. The copies are loaded from that
sample at the edge that accepts the first beat of a query and hold for the
whole query. The ENABLE sample is used only between queries. A control write
or a control reset never changes the bases of a running query (Platypus-DMU
design review, R8). The cycle rules of queries, loads and base copies are
given in Platypus-DMU interface, sections 5 and 6.

7 Resets
========

Each raw reset passes through a synchronizer of three plain flip-flops of its
own domain, without asynchronous clear (``u_reset_sync`` for ``rst_n`` and
``u_ctl_reset_sync`` for ``ctl_rst_n``). Assertion and release therefore both
reach the logic on a clock edge of its domain, and all logic uses synchronous
reset. An asynchronous assertion into synchronously reset logic could reach
different flops in different cycles and corrupt a domain that is running
(Platypus-DMU design review, C2). The ASAP7 scan flops have no reset pin, which
also rules out asynchronous reset in the logic. The core synchronizer's output
drives each tile's ``rst_n`` port and is registered once inside the tile. The
synchronizer flops are the only flops that are not scan flops.

A core reset alone empties the datapath and keeps the control registers. A
control reset alone returns the control registers to their defaults and
leaves the rows in flight and the base copies alone, and its cleared
``CONTROL.ENABLE`` holds new queries until firmware sets it again. The visible
effect of each reset is given in Platypus-DMU interface, section 7.

8 Clocking
==========

8.1 Clocks
----------

The two clocks are listed below. Both come in on their own pins, and the block
holds no divider.

===========  ==========  ===============================================
Clock        Period      Relation
===========  ==========  ===============================================
``clk``      0.943 ns    core clock, 1.0604 GHz
``ctl_clk``  1.886 ns    ``clk`` divided by 2 outside the block, edge
                         aligned with ``clk`` at the pins
===========  ==========  ===============================================

The uncertainty is 30 ps for setup and 8 ps for hold. ``ctl_clk`` is a
generated clock of ``clk``, so paths between the domains are timed as
synchronous paths and need no synchronizer. The control registers reach the
core only as the base copies and the enable, and the core values reach the
control block only through the register read path. In the shift mode every
clock runs at 10 ns (100 MHz).

8.2 Insertion delay and skew
----------------------------

The insertion delay from the ``clk`` pin to any sink is at most 595 ps at the
slow corner, and from the ``ctl_clk`` pin at most 714 ps. Skew is at most
100 ps for each clock, measured flat across both levels.

The ``clk`` budget is split between the levels as calculated below.

=========================================  =========
Item                                       Delay
=========================================  =========
top, ``clk`` pin to the tile clock pins    250 ps
tile, clock pin to its sinks               280 ps
sum                                        530 ps
sum with a 5% late derate                  556.5 ps
budget                                     595 ps
margin                                     38.5 ps
=========================================  =========

The top's own ``clk`` sinks are balanced to the tiles' sinks. ``ctl_clk``
reaches only the control block in the north channel near its pin. The whole 714
ps is the top's. The control sinks are built to the same insertion as the core
sinks, because the two domains exchange data as synchronous paths. The tree is
never skewed to help a path.

At the top, the ``clk`` pin feeds a trunk of placed buffers down the centre
arms to a hub in the middle of each arm, which taps eleven register regions
(the four arms and the halves of the outer channels), each with a tree of its
own. The tiles' clock pins hang on the trunk at the die centre, one buffer for
the four pins and one beside each pin, and the FIFO macros get a buffer for
each group of four and one beside each macro. Delay buffers then balance the
regions against each other, the tiles' registers (pin arrival plus the tile's
own insertion) against the top's, and ``ctl_clk`` against ``clk``, at the
slow corner's mean arrival.

8.3 No clock gates in A0
------------------------

A0 has no clock gates. The 100 ps skew is measured flat across both levels,
and the clock tree builder balances gated branches only coarsely, so a gated
branch would spend skew that the two-level budget does not have. The clock
tree is also frozen for the metal-only respin, and spare flops must sit on
clock leaves that run. Power is not a target that gating would serve.

9 Floorplan
===========

9.1 Tile size
-------------

The tile is square at 53% utilization, counting standard cells and macros over
the core. Its side follows from the areas below. The standard-cell area is an
estimate, and the first synthesis sets the figure.

======================================================  ==========
Item                                                    Area
======================================================  ==========
cache, ``fakeram7_64x256``, 33.25 x 46.80 um            1,556 um2
tables, three ``fakeram_256x128``, 16.72 x 84.00 um     4,213 um2
macros                                                  5,769 um2
logic after scan, clock tree and repair                 3,400 um2
spare cells, 3% of 3,400 um2                            102 um2
standard cells                                          3,502 um2
core at 53%, (5,769 + 3,502) / 0.53                     17,492 um2
side, square root                                       132.3 um
======================================================  ==========

The first synthesis gave 3,294 um2 of standard cells before scan, so the flow
expects 4,160 um2 after scan, clock tree and repair. The tile's core is
therefore (5,769 + 4,160) / 0.53 = 18,734 um2, drawn as 137.16 um square inside
a 138.24 um die. The clock tree stage measured 52% utilization
(Platypus-DMU runs, R02 and R03).

9.2 Tile placement
------------------

The tile is drawn as the north-west copy, so that its south-east corner faces
the die centre in every copy, its east edge a north-south arm of the centre
cross, its south edge an east-west arm and its north edge the north or south
channel. The macros sit along the north and west edges with their pins, which
all lie on M4 on one long edge, toward the tile's centre. The offset table and
the two heap macros form the bank column (3 x 16.72 = 50.2 um wide, 84 um
tall), with the heap pair facing each other across the rotator. The cache sits
north of the lane. The reorder buffer, the pending misses, the queues and the
response register sit in the south-east quadrant. The tile routes its signals
on M1 to M5. M6 carries only its supply straps, which are its supply pins, so
that the top can route east to west over the tile between them (section 9.4).
The pocket west of the even heap and north of the offset table opens only
southward through the table channel and has no horizontal layer out over the
macros, so it is blocked for placement.

The interface pins are placed by group. The first plan held every pin within
60 um of the south-east corner. The tile's detailed routing then stopped at
3,826 violations in that corner, and the top's global route overflowed by
47,458 at the mouths of the centre arms (Platypus-DMU runs, R03 and R04). Each
group now has a region of its edge sized at four tracks a pin on the east edge,
eight on the south edge and three on the north edge, and the table writes and
the head leave the centre cross for the north edge. The pin placer keeps two
tracks between pins and packs each group at the end of its region that its
wires favour. The return values are then moved to four tracks a pin over their
whole region, in the placer's order, because the band of 384 pins at two
tracks a pin would lose 393 of its 1,973 horizontal tracks without M6
(Platypus-DMU design review, R4c and P1). The two north groups are likewise
moved to three tracks a pin over their whole regions, since on five layers
the table writes at two tracks a pin left router violations among their pins
and the cells under them (Platypus-DMU runs, R11, R14 and R15). The placed
groups are listed below,
measured from the south-east corner along the east and south edges and from
the west edge along the north edge.

=====  =====  ====================================  ============
Edge   Layer  Group                                 Placed
=====  =====  ====================================  ============
east   M4     requests                              3.5 to 5.4
east   M4     return valid, slot and length         9.6 to 12.9
east   M4     return values                         13.0 to 86.7
south  M3     responses                             24.6 to 32.3
south  M3     queues                                46.7 to 51.2
south  M3     events, clock, reset, scan            52.3 to 57.0
south  M3     lane inputs                           64.7 to 67.0
north  M3     table writes and cache clear          48.4 to 63.5
north  M3     head of the reorder buffer            88.1 to 99.1
=====  =====  ====================================  ============

The north groups stand in the rotator channel between the heap macros and in
the gap between the odd heap and the cache, with the macros' 2 um halos kept
clear.

The returns are one broadcast to all four tiles, so each return net crosses a
north-south arm once. The table writes come from the load unit in the west
channel along the north and south channels. The heads reach the north and
south channels, where the head buffers and the packer's pair stages are meant
to stand. The top's floorplan does not yet place them there, and its global
route overflows (Platypus-DMU runs, R05).

9.3 Top array and die
---------------------

The top places the tiles as a 2x2 array with the orientations below. The four
interface corners meet at the die centre.

===========  ===========  ===========
Tile         Position     Orientation
===========  ===========  ===========
``u_tile0``  north-west   R0
``u_tile1``  north-east   MY
``u_tile2``  south-west   MX
``u_tile3``  south-east   R180
===========  ===========  ===========

Every gap between tiles, and between a tile and the die edge, is a channel of
at most 12 um. With the planned 132 um tiles the die side is
3 x 12 + 2 x 132 = 300 um. The drawn tile is 138.24 um, and channels of 44 rows
(11.84 to 11.92 um, leaving room for the track snap of mirrored tiles) give a
312.12 um square die. A wider strip on one side breaks the channel limit
(Platypus-DMU design review, R5).

The channels take 312.12^2 - 4 x 138.24^2 = 20,977 um2. The top's first
synthesis gave 20,851 logic cells and 2,787 um2 of standard cells, with
1,873 um2 of FIFO macros (eight of 8.36 x 28.00 um), together 4,660 um2 or 22%
of the channel area. The plan's estimate was 16,000 cells. The
rest is left to the wiring, which sets the channel sizes. The top's contents
are placed by region as listed below.

=============  ============================================================
Region         Contents
=============  ============================================================
west channel   code and load pins on the two sides of the centre arm, input
               stage
centre cross   crossbar repeaters, head buffers and the packer, where the
               interface corners meet
north channel  control block, AXI4-Lite pins, ``clk``, ``ctl_clk`` and reset
               pins near the middle of the north edge, part of the packed row
east channel   FIFO macros with standard-cell pockets between them, FIFO
               control and output stage, row pins along the east edge
south channel  scan pins at the middle of the south edge, part of the packed
               row, spare-cell clusters
=============  ============================================================

The top routes on M1 to M7. Over the tiles it routes east to west on M6,
between the tiles' supply straps, and north to south on M7, whose straps feed
the tiles' M6 supply pins.

9.4 Channel capacity
--------------------

The tiles route their signals on M1 to M5 and keep M6 for their supply straps,
a VDD and VSS pair of 0.288 um straps with 0.096 um between them in every
2.7 um. The tile's abstract blocks M1 to M5 over the whole outline and shows
only the straps on M6. The top therefore routes east to west on M6 over the
tiles as well as on M2, M4 and M6 in the channels, and north to south on M7
over the tiles. A first plan kept every east-west wire of the top in the
channels, whose 500 usable tracks could not carry the packed row and the
crossbar traffic, and the routed top overflowed by about 96,000 (Platypus-DMU
design review, R4 and R4a).

The table below gives the east-west tracks of a 12 um channel of 44 rows
(11.88 um) and of one tile (138.24 um) from the platform's tracks. The
channel has rails on M1 and M2 in every row and the top's M6 strap pairs every
5.4 um. A strap pair with its spacing to signal wires closes 13 of the 42 M6
tracks in each 2.7 um of a tile.

====================================  =======  =======  ==========
Item                                  Pitch    Channel  Over a tile
====================================  =======  =======  ==========
M2 tracks                             39 nm    308      0
less one M2 rail per 0.27 um row               -44      0
M4 tracks                             48 nm    247      0
M6 tracks                             64 nm    185      2,160
less M6 straps                                 -29      -663
free tracks                                    667      1,497
usable after the router's 25%                  500      1,120
====================================  =======  =======  ==========

North to south, M7 has 2,160 tracks over a tile, of which the top's thin
supply straps (0.16 um, a VDD and a VSS strap in each 10.8 um) close about
100. The channels keep the repeaters, the head buffers, the packer's stages
and the short local wiring, since no cell can stand over a tile.

A wire over a tile has no repeater. About 140 um of M6 is about 1.7 kohm and
25 fF, which a BUFx8 drives in about 80 ps at the slow corner. A path across
two tiles gets a repeater in the channel between them and takes about 220 ps.
The buses that cross a tile are listed below with the delay of their crossing.

=======================  =====  ==========================  =========================  ========
Bus                      Nets   From, to                    Crossing                   Delay
=======================  =====  ==========================  =========================  ========
packed row, keeps,       578    packer at the centre, FIFO  M6 over tiles 1 and 3,     80 ps
valid and last                  macros in the east channel  about 140 um
packer pair crossing     448    one half of the packer to   M6 over two tiles, a       220 ps
(design review, P3)             the other                   repeater in the centre
                                                            arm, about 290 um
table writes (P6)        140    load register in the west   M6 over tiles 0 and 2 to   220 ps
                                channel, north edges of     the centre arm, then the
                                every tile                  north and south channels
heads                    102    north edge of each tile,    M7 over the tile to the    80 ps
                         each   head buffers at the centre  centre arm
returns                  420    response crossbar at the    none, along the north-     channel
                                centre, each tile's         south arm                  wire only
                                interface edge
=======================  =====  ==========================  =========================  ========

The table writes and the heads cross a tile port, so their crossings come out
of the 377 ps that the tile's port budget leaves to the top, and the packed
row and the pair crossing are paths inside the top. Each fits its budget with
one repeater at most. The routed top's guides over the tiles by unit
(``scripts/guides_over_tiles.tcl``) show where the buses actually cross.

9.5 FIFO macros
---------------

A ``fakeregfile_64x64`` is 8.36 um wide and carries its 208 signal pins on M4
along one 28 um edge. Upright in a 12 um channel it leaves 3.6 um beside that
edge, about 100 M3 and 75 M5 tracks before reductions, which is less than its
own pins need. A single column of eight macros (1,664 pins) cannot escape, so
the macros are spread along the east channel with pockets of standard cells
between them that hold each macro's slice of the FIFO write data and of the
output stage. Where the east channel lacks room, macros near the east edge are
turned to lie along the north and south channels. The global route of the
first placement chooses between these arrangements.

10 Power
========

Static IR drop is at most 2% per rail, which is 12.6 mV at 0.63 V. The drops of
the two levels add, because the tiles' M6 supply pins are fed through the top's
M7 straps. The budget is therefore shared as 1.0% (6.3 mV) in the tile and 1.0%
(6.3 mV) in the top.

The macro powers used for the IR analysis are given below.

=====================  ==========  =====  ==========
Macro                  Power each  Count  Total
=====================  ==========  =====  ==========
``fakeram_256x128``    2.5 mW      12     30.0 mW
``fakeram7_64x256``    2.0 mW      4      8.0 mW
``fakeregfile_64x64``  0.8 mW      8      6.4 mW
total                                     44.4 mW
=====================  ==========  =====  ==========

A tile's macros take 9.5 mW (15.1 mA at 0.63 V) and the top's 6.4 mW
(10.2 mA). The standard-cell power is taken from the activity of the sustained
workload run. SLVT cells are at most 32% of the cells at each level.

11 Test
=======

11.1 Scan
---------

Every flip-flop outside the reset synchronizers is a scan flop. A chain holds
flops of one clock domain only and at most about 1,000 flops. Each tile has
five chains and the top has 28 scan inputs and 28 scan outputs.

The first synthesis gives 3,806 flops per tile at a ``ROB_DEPTH`` of 12. The
largest groups are the reorder buffer (12 x 101 = 1,212), the lane queues
(4 x 12 x 14 = 672), the return registers (4 x 105 = 420), the pending-miss
FIFO (12 x 16 = 192) and the cache valid and LRU bits (192). Five chains then
hold about 760 flops each. At a ``ROB_DEPTH`` of 16 the tile had 4,331 flops,
so the chains stay under 1,000 at 18 as well. The top has 4,933 flops without
its tiles, on seven core-domain chains and one control-domain chain. The scan
insertion report gives the chain lengths.

The chain mapping at the top is given below.

==========================================  =================================
Top ports                                   Chain
==========================================  =================================
``scan_in[5k+i]`` and ``scan_out[5k+i]``    chain i of ``u_tile<k>``, with
                                            k = 0 to 3 and i = 0 to 4
``scan_in[27:20]`` and ``scan_out[27:20]``  the top's own chains, one domain
                                            each
==========================================  =================================

11.2 Modes
----------

The block has a functional mode ``func`` and a shift mode ``shift`` with every
clock at 10 ns. Since no chain crosses between the clocks, shift needs no
lock-up latches.

12 Spare cells and respin B1
============================

12.1 Spare cells
----------------

Spare-cell clusters take 3% of the standard-cell area at each level, about
102 um2 in each tile and 80 um2 at the top, and every flop lies within 30 um of
a cluster. Spare flops sit on the existing clock leaves and scan chains from A0
on.

The clusters are placed after global placement, before the clock tree, the
timing repairs and the port buffers, which add 12 to 15% of cell area by the
final database. Sized at 3% then, the tile's spares came to 2.77% of its final
cell area. The flow therefore sizes them at 3.6% of the cell area at global
placement, counted in whole copies of one cluster's recipe, and shares the
copies out over the clusters, the first clusters taking one more.

In the tile a square grid of sites at a pitch of at most 30 x 1.414 = 42.4 um
covers every point within 30 um. Four sites per side at 33 um give 16 sites,
and a site that falls on a macro moves to the macro's edge or is dropped where
no flop lies within its reach. At the top the flops lie in channels at most
12 um wide, so a flop is at most 6 um from the channel's centre line and sites
along a channel may be up to 2 x (30^2 - 6^2)^0.5 = 58.8 um apart.

A cluster sits beside each bank arbiter, beside the FIFO occupancy counter and
beside the status register's read path. Each of these holds at least two scan
flops and 30 gates of the kinds the B1 changes need (inverters, NAND2, NOR2,
AOI and OAI cells).

12.2 Respin B1
--------------

Revision B1 changes metal and vias only. A0 ships without both changes. Each
change stays under 30 gates and uses spare cells only. No cell is added,
moved or resized, and the clock tree stays as it is. An XOR of the B1 layout
against A0 shows differences only on metal and via layers.

Change 1, at each bank, lets a lane queue whose full flag is set win ahead of
round-robin order. Among several full queues round-robin order holds, and the
pointer is updated as before. It masks the arbiter's requests with the full
flags when any flag is set. It lands on the arbiter loop, which keeps its
300 ps of slack for it (section 3.3). Because the credits exceed the full
threshold (section 3.2), a queue fills under contention and the change has an
effect (Platypus-DMU design review, C1).

Change 2 makes STATUS bit 8 a sticky flag, set in any ``clk`` cycle in which
``FIFO_LEVEL`` is 56 or more and cleared by a write of one to bit 8. The FIFO
count is in the core domain and the status register in the control domain, so
the sticky bit is a core-clock spare flop. A register write strobe lasts one
``ctl_clk`` cycle, which is two ``clk`` cycles. A second spare flop delays the
strobe, and the clear acts only in the strobe's first ``clk`` cycle, so a level
event in its second cycle is kept (Platypus-DMU design review, C3). A set in
the clearing cycle wins over the clear. The bit is cleared by the synchronized
control reset and not by the core reset.

Each change is made by a script on its level's A0 routed database (``make
eco-b1``). The script finds the A0 nets by their logic function, connects the
free spare cells nearest to the logic they join, and routes again only the
nets whose pins changed. It then fills the rows and streams the layout. The
B1 top is the A0 top database with its own spares rewired, and its stream
takes the B1 tile. A metal-only change leaves the tile's abstract as it was,
and the flow stops the top's change if the B1 abstract differs from A0's.

Every flop of the flow has only a QN output, so a register's net carries its
complement, written with a leading ~ below. In the bank, ``full[j]`` and
``not_empty[j]`` are the flags of lane queue j
(``u_bank.g_queue[j].u_lane_queue``), and ``grant[j]`` is the arbiter's
grant of lane j.

Change 1 takes 12 gates per bank from the cluster beside the bank arbiter,
which is cluster 0 of the tile. The four tiles are one layout, so every bank
gets the same cells. The gates are listed below with the nets they drive.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 38 28

   * - Output net
     - Cell
     - Count
     - Inputs
     - Value
   * - ``b1_full_01``
     - NAND2
     - 1
     - ~full[0], ~full[1]
     - full[0] or full[1]
   * - ``b1_full_23``
     - NAND2
     - 1
     - ~full[2], ~full[3]
     - full[2] or full[3]
   * - ``b1_full_none``
     - NOR2
     - 1
     - ``b1_full_01``, ``b1_full_23``
     - no full flag set
   * - ``b1_full_any``
     - INV
     - 1
     - ``b1_full_none``
     - any full flag set
   * - ``b1_request_j``
     - OA21
     - 4
     - A1 ~not_empty[j], A2 ``b1_full_any``, B ~full[j]
     - the masked request of lane j, inverted
   * - ``b1_kept_j``
     - OA21
     - 4
     - A1 and A2 ~not_empty[j], B ~grant[j]
     - ~not_empty[j] and ~grant[j]

The pins that change 1 moves are listed below. The inputs of each spare gate
leave the tie net of its copy (``spare_0_lowN``). Every other pin keeps its
net, and the scan chain still reads the not-empty flops.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Pins
     - Cut from
     - Joined to
   * - arbiter inputs on a not-empty net, for the grant, the pointer update
       and ``granted``
     - ~not_empty[j]
     - ``b1_request_j``
   * - inputs of queue j's empty test on the arbiter's term for lane j
       without its own request
     - that term
     - the net of grant[j]
   * - other inputs of queue j's empty test on its not-empty net
     - ~not_empty[j]
     - ``b1_kept_j``

Change 2 takes 23 gates and three flops. Each is the free spare of its kind
nearest to the logic it joins, so they come from the clusters beside the FIFO
level register and the read data register (clusters 0 and 1 of the top) and
from those nearest the control register file's write registers. In the table
below, ``level``, ``write_word``, ``write_data``, ``write_strobe``,
``write_ready`` and ``read_word`` are the FIFO level and the control
register file's registered write and read, ``ctl_reset_n`` is the
synchronized control reset and ``read_accept`` is the A0 net that carries
``s_axil_arvalid & read_ready & ctl_reset_n``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 38 28

   * - Output net
     - Cell
     - Count
     - Inputs
     - Value
   * - ``b1_level_low_54``
     - OA21
     - 1
     - A1 ~level[5], A2 ~level[4], B ~level[6]
     - ~level[6] and (~level[5] or ~level[4])
   * - ``b1_level_low``
     - AO21
     - 1
     - A1 ~level[3], A2 ~level[6], B ``b1_level_low_54``
     - level below 56
   * - ``b1_clear_ready``, ``b1_clear_word0``
     - NOR2
     - 2
     - ~write_ready and ~write_data[8], ~write_strobe[1] and ~write_word[0]
     - write_ready and write_data[8], write_strobe[1] and write_word[0]
   * - ``b1_clear_not_a``
     - NAND2
     - 1
     - ``b1_clear_ready``, ``b1_clear_word0``
     - the first half of the clear, inverted
   * - ``b1_clear_not_12``, ``b1_clear_not_34``
     - NAND2
     - 2
     - ~write_word[1] and ~write_word[2], ~write_word[3] and ~write_word[4]
     - either bit set
   * - ``b1_clear_word14``
     - NOR2
     - 1
     - ``b1_clear_not_12``, ``b1_clear_not_34``
     - write_word[4:1] is zero
   * - ``b1_clear_not_b``
     - NAND2
     - 1
     - ``b1_clear_word14``, ~write_word[5]
     - the second half of the clear, inverted
   * - ``b1_clear``
     - NOR2
     - 1
     - ``b1_clear_not_a``, ``b1_clear_not_b``
     - ``high_clear``
   * - ``b1_clear_late_n``, ``b1_clear_late``
     - INV
     - 2
     - ``b1_clear``, ``b1_clear_late_n``
     - ``high_clear``, later by two inverters
   * - ``b1_high_drop``
     - AO21
     - 1
     - A1 ``b1_clear``, A2 ~high_clear_seen, B ~fifo_high
     - the flag is not kept
   * - ``b1_high_low``
     - AO21
     - 1
     - A1 ``b1_level_low``, A2 ``b1_high_drop``, B ~ctl_reset_n
     - the next flag, inverted
   * - ``b1_high_next``
     - INV
     - 1
     - ``b1_high_low``
     - the next flag
   * - ``b1_read_not_12``, ``b1_read_not_34``
     - NAND2
     - 2
     - ~read_word[1] and ~read_word[2], ~read_word[3] and ~read_word[4]
     - either bit set
   * - ``b1_read_word14``
     - NOR2
     - 1
     - ``b1_read_not_12``, ``b1_read_not_34``
     - read_word[4:1] is zero
   * - ``b1_read_not_15``
     - NAND2
     - 1
     - ``b1_read_word14``, ~read_word[5]
     - read_word[5:1] is not zero
   * - ``b1_read_status``
     - NOR2
     - 1
     - ``b1_read_not_15``, ~read_word[0]
     - read_word is STATUS
   * - ``b1_high``
     - INV
     - 1
     - ~fifo_high
     - the flag
   * - ``b1_read_flag``
     - OA21
     - 1
     - A1 ``b1_high``, A2 fifo_high_before, B ``b1_read_status``
     - the flag of either of the last two ``clk`` cycles, while read_word
       is STATUS
   * - ``b1_read_data``
     - AO21
     - 1
     - A1 ``b1_read_flag``, A2 ``read_accept``, B the A0 data of
       ``s_axil_rdata_reg[8]``
     - the new data of ``s_axil_rdata_reg[8]``
   * - ~high_clear_seen
     - SDFH
     - 1
     - D ``b1_clear_late``
     - the clear, one ``clk`` cycle later
   * - ~fifo_high
     - SDFH
     - 1
     - D ``b1_high_next``
     - the sticky flag
   * - fifo_high_before
     - SDFH
     - 1
     - D ~fifo_high
     - the flag, one ``clk`` cycle later

Change 2 cuts only the tie nets of its spare cells and the input of
``s_axil_rdata_reg[8]``, which leaves its A0 net for ``b1_read_data``. Every
other connection is a new load on an existing net. The three flops keep
their clock, scan enable and place in their scan chain.

The gate count of each change is read from its level's B1 netlist by ``make
eco-gates``, which fails at 30 cells or more and on a spare gate that drives
nothing or keeps an input on its tie.

The visible behaviour of both changes is given in Platypus-DMU interface,
section 9.

12.3 B1 logic
-------------

The B1 RTL is the A0 RTL with the patches in ``eco/``, which ``make
b1-sources`` applies to a copy in ``build/b1``. Each change below is written
as the logic that the spare cells implement, so that the B1 netlist and the
patched RTL agree in every state, reachable or not.

Change 1 is made in the bank, where the requests are formed. The request
vector is the full flags while any flag is set and the not-empty flags
otherwise. It feeds the arbiter, both for the grant and for the pointer
update, and the bank's own ``granted`` flag, which starts the offset table
read. In the A0 netlist one OR of the four not-empty flags serves the
arbiter's pointer enable and ``granted`` together, so every reader of a
not-empty flag in the arbiter moves to the masked request. Since a full queue
is never empty, the masked vector is nonzero exactly when a queue holds a
request, and ``granted``, the credits and the table read behave as in A0.

The lane queue's own empty test is the other reader of its not-empty flag. It
pops on the grant, and in A0 it may read the arbiter's term for its lane
without the lane's request, since the test already holds the flag. In B1 that
term no longer implies a grant, so the test takes the grant itself. Where it
reads its flag, it takes the flag or the grant. The two differ only with a
full flag set in an empty queue, which never occurs, but the equivalence
check compares next states from every state.

Change 1 adds one cell after the not-empty flops and four after the full
flops, ahead of the grant and the pointer update, and one after the grant in
the empty test. Among several full queues the pointer decides as before. A
queue below its full flag waits while another queue of its bank is full.
Every lane works on the same rows in flight, so once ``ROB_DEPTH`` rows are
in flight behind the waiting request no lane adds requests, the full queues
drain below eight entries and the waiting queue is served.

Change 2 is split between the two domains. The control register file decodes
the clear, ``high_clear``, from its registered write (``write_ready``, the
word address 0x01, data bit 8 and strobe bit 1). The decode uses no port
input, because the AXI4-Lite valids arrive 940 ps into the ``ctl_clk``
cycle and the clear is sampled by a ``clk`` flop at the edge in the middle of
that cycle. The status block holds three ``clk`` flops, none with a reset.
``high_clear_seen`` takes ``high_clear`` and ``fifo_high_before`` takes
``fifo_high`` at every edge. ``fifo_high`` takes the value below at every
edge::

    ctl_reset_n & ((fifo_level >= 56) | (fifo_high & ~(high_clear & ~high_clear_seen)))

A read returns ``fifo_high | fifo_high_before``, the flag of either of the
last two ``clk`` cycles. A clear acts at the ``clk`` edge before the
``ctl_clk`` edge that accepts its write, so a read accepted at that edge
returns the flag from before the clear, as a read and a write of one register
in one cycle must (Platypus-DMU interface, section 10). Apart from a clear,
the flag falls only in a control reset, during which no read is accepted. Every
other read therefore returns the flag as it stood after the last ``clk`` edge.

The value is read as STATUS bit 8 through the ``s_axil_rdata[8]`` register,
which A0 already has for BASE bit 8. A0 loads that register with 0 on an
accepted read of STATUS, so the spare logic ORs the value into its input
while such a read is accepted. The three flops are on the ``clk`` tree. The
clear and the control reset reach them from ``ctl_clk`` registers within one
``clk`` period, as the core values reach the read path in the other
direction. The clear must also arrive no earlier than the hold time after the
latest of those flops' ``clk`` leaves, which can lag the control register
file's ``ctl_clk`` leaves, so ``high_clear_seen`` takes it through two
spare inverters.

The B1 testbenches are the A0 benches with the patches applied. The
top-level bench models STATUS bit 8 from the rows it holds and checks every
read of it. The tile bench predicts every grant of its own bank from the
requests it has pushed into the four queues, with only the full queues taking
part while any queue holds 8 or more. Its contending lanes ask for at most one
miss per row in flight, and a row leaves lane 0's head buffer only once their
misses of that row are answered, as in the top. Lanes that kept requesting
without that bound would hold their queues full and shut out a queue below its
flag for good, which the top cannot do (Platypus-DMU interface, section 9.1).
The runs that test the changes are listed below.

============================  ===================================================
Run                           Cases
============================  ===================================================
registers                     55 and 56 rows with a clear, a clear without the
                              strobe of byte 1 and a write of 0 to bit 8, a
                              one-cycle level event from two cycles before a
                              clear to two cycles after it, through both of its
                              ``clk`` cycles (Platypus-DMU design review, C3),
                              and a STATUS read accepted at the edge of a clear
                              with bit 8 set, which must read 1 (E8)
backpressure                  bit 8 with the FIFO full, a clear while full and a
                              clear once drained
core_reset                    a core reset alone in mid-traffic with bit 8 set,
                              and a STATUS read as the first access after it
                              (design review, R9)
ctl_reset                     a control reset alone with rows streaming and bit
                              8 set, and a STATUS read as the first access after
                              it (R9)
tile bench, full              four lanes contending for bank 0, each queue
                              passing its full flag (C1), with head stalls and
                              with a core reset in mid-contention, then lane 0
                              below its flag behind full queues. Full queues
                              are granted ahead of round-robin order and in
                              that order among themselves, no queue holds more
                              than 12 requests and no request waits more than
                              69 cycles
``make reset-x-b1``           no unknown control output or STATUS bit 8 after
                              reset, in the four-state simulation
============================  ===================================================

``make b1-bench-fault`` and ``make reset-x-b1-fault`` show each of these
checks failing on the A0 RTL or on a B1 copy with one fault in STATUS bit 8.
The tile bench's wait limit is shown failing on a copy of the bench whose
contending lanes ignore the rows in flight.

13 Model checking
=================

13.1 Models
-----------

The query and load rules, the queue credits, the fills and the reorder order
are model-checked in Murphi at the smallest size at which requests collide.
The message model treats a message that a state does not expect as an error.
The lane pipeline model follows one lane cycle by cycle with its tables and
only the stalls and bypasses stated here. Both are checked by ``make model``
with rumur, outside CI, and each must finish within five minutes. In both,
deadlock is checked as a bounded drain. With quiet inputs, every bank
answering and the heads always taken, the block or lane must empty within a
fixed number of cycles.

The two models are described below.

================  ===========================================  ==========================================
Model             Holds                                        Checks
================  ===========================================  ==========================================
messages          two lanes and two banks, reorder depth 2,    credits conserved, every credit home on
                  one credit per queue, the pending-miss       an idle block, rows in flight matching
                  FIFOs, queues, head buffers, query and       the row counters, rows released in order,
                  load state. Each rule firing is one core     no value of an old dictionary in a row,
                  cycle of the whole block. The bank           no unexpected message (a response for a
                  pipeline and each crossbar are one           slot that is not waiting, a table read
                  register each.                               during a load, a request into a full
                                                               queue, a code beat with the first load
                                                               beat, a load beat with rows in flight),
                                                               drain within 24 cycles
lane pipeline     one lane with two sets of two ways, three    a valid way holds the current value of
                  tags in set 0 and one in set 1, two          its tag, every hit and every reorder
                  reorder slots, the cache macro with          head holds the current value, no
                  read-before-write, the valid and LRU         response for a lane without a miss to
                  flops, the fill register and its             that bank, drain within 16 cycles
                  read-modify-write. Each rule firing is one
                  core cycle of the lane, and responses
                  come back in request order per bank after
                  any delay.
================  ===========================================  ==========================================

The sizes and run times are given below.

=============  =======  ============
Model          States   Run time
=============  =======  ============
messages       492,912  93 s
lane pipeline  564,607  17 s
=============  =======  ============

13.2 What the models leave out
------------------------------

The message model leaves out reorder depths above 2, queues and head buffers
deeper than one entry, the fill's read-modify-write, ``CONTROL.ENABLE``, the
base copies and both resets. A reorder depth of 3 with waiting fills took 3.6
million states and 17 minutes, past the limit. The lane pipeline model leaves
out the pending-miss FIFO, the credits and the banks, which the message model
holds, more than two sets and a second tag in set 1. Three tags in set 1 took
9.9 million states and 11 minutes. The load is one cycle in which the valid
bits of an idle lane are cleared.

13.3 Decisions
--------------

The models settled the rules below, which the RTL follows.

1. A response that arrives in the cycle in which the fill register reads its
   set is not filled. Replacing the fill there would write one set's data into
   another.
2. A response that arrives in the cycle in which the fill writes is taken into
   the register as it frees.
3. When several responses arrive in one cycle, the one from the lowest bank
   fills and the others fill nothing.
4. When a hit and a fill reach one set in one cycle, the filled way becomes
   the most recently used.
5. The tag compare uses the valid bits of the compare cycle with data read one
   cycle earlier. This is safe because a fill writes only in cycles without a
   lookup.
6. Two misses on one entry can leave it in both ways. This is harmless,
   because both ways hold the current value, and way 0 is chosen.
7. The victim way is chosen when the fill is written, and a clear leaves the
   LRU bits as they are. The tile also cancels its fill on ``cache_clear``.
8. A load's beats wait until no row is in flight, counted by the input stage
   until the packer pops the row, and no tile raises ``fill_pending``.
9. A fill whose entry is already valid in its set is dropped rather than
   written twice.

13.4 Broken variants
--------------------

Each model has three broken variants, which ``make model-faults`` runs and
which must each fail. Each counterexample has a bench run that covers the
same case in the RTL, as listed below.

=======  =================================  =====================================  ==================
Variant  Change                             Counterexample                         Bench run
=======  =================================  =====================================  ==================
M1-1     a bank returns a queue credit      a lane is credited beyond the credits  contention
         twice                              it holds
M1-2     load beats accepted while a fill   an old dictionary's value marked       load_race
         is pending                         valid after the clear (design
                                            review, R7)
M1-3     a lane takes one response per      a response is lost and the reorder     staggered
         cycle and drops the others         head never completes (design review,
                                            R2)
M2-1     a fill writes back the other way   a stale way left valid (design         fill_race
         as its own lookup read it          review, R1)
M2-2     a newer response replaces a fill   one set's data written into another    cache_policy,
         that has already read its set      set                                    random
M2-3     the load clears the valid bits     a stale fill written after the clear   fill_race, by a
         while a fill is pending                                                   load after misses
=======  =================================  =====================================  ==================
