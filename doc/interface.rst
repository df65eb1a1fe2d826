========================
Platypus-DMU interface
========================

1 Ports
=======

1.1 Top level
-------------

The top level ``dmu`` has the ports below. Every port is active high unless
its name ends in ``_n``. The clock column names the clock that a port is timed
against in the functional mode.

====================  ====  =====  ===========  ==========================================
Port                  Dir   Width  Clock        Description
====================  ====  =====  ===========  ==========================================
``clk``               in    1      none         core clock
``ctl_clk``           in    1      none         control clock, ``clk`` divided by 2, edge
                                                aligned with ``clk``
``rst_n``             in    1      none         core-domain reset, may assert and release
                                                at any time
``ctl_rst_n``         in    1      none         control-domain reset, may assert and
                                                release at any time
``s_codes_tdata``     in    64     ``clk``      code of column k in bits 16k+15 to 16k
``s_codes_tvalid``    in    1      ``clk``
``s_codes_tlast``     in    1      ``clk``      last beat of a query
``s_codes_tready``    out   1      ``clk``      register output
``s_load_tdata``      in    128    ``clk``      one table word (section 3)
``s_load_tuser``      in    12     ``clk``      word address of the beat (section 3.3)
``s_load_tvalid``     in    1      ``clk``
``s_load_tlast``      in    1      ``clk``      last beat of a load
``s_load_tready``     out   1      ``clk``
``m_rows_tdata``      out   512    ``clk``      row, byte i in bits 8i+7 to 8i
``m_rows_tkeep``      out   64     ``clk``      bit i set for each used byte i
``m_rows_tvalid``     out   1      ``clk``
``m_rows_tlast``      out   1      ``clk``      ``s_codes_tlast`` of the row's code beat
``m_rows_tready``     in    1      ``clk``      loads only registers
``s_axil_awaddr``     in    8      ``ctl_clk``
``s_axil_awvalid``    in    1      ``ctl_clk``
``s_axil_awready``    out   1      ``ctl_clk``
``s_axil_wdata``      in    32     ``ctl_clk``
``s_axil_wstrb``      in    4      ``ctl_clk``  byte enables, honoured
``s_axil_wvalid``     in    1      ``ctl_clk``
``s_axil_wready``     out   1      ``ctl_clk``
``s_axil_bresp``      out   2      ``ctl_clk``  always 0 (OKAY)
``s_axil_bvalid``     out   1      ``ctl_clk``
``s_axil_bready``     in    1      ``ctl_clk``
``s_axil_araddr``     in    8      ``ctl_clk``
``s_axil_arvalid``    in    1      ``ctl_clk``
``s_axil_arready``    out   1      ``ctl_clk``
``s_axil_rdata``      out   32     ``ctl_clk``
``s_axil_rresp``      out   2      ``ctl_clk``  always 0 (OKAY)
``s_axil_rvalid``     out   1      ``ctl_clk``
``s_axil_rready``     in    1      ``ctl_clk``
``scan_en``           in    1      shift        scan enable, unused in the RTL
``scan_in``           in    28     shift        scan inputs, chains 20 to 27 unused in
                                                the RTL
``scan_out``          out   28     shift        scan outputs, tied to 0 in the RTL
====================  ====  =====  ===========  ==========================================

The scan ports are connected by scan insertion. The mapping of ``scan_in`` and
``scan_out`` to the tiles' chains is given in Platypus-DMU specification,
section 11.1.

The cycle rules in this document count the edges of one clock, ``clk`` unless
``ctl_clk`` is named. Cycle n is the cycle that ends at edge n. A transfer
takes place at edge n when its valid and its ready are both high in cycle n.

1.2 Tile
--------

The partition ``dmu_tile`` has the ports below. Every input goes straight into
a register inside the tile and every output comes straight from a register.
All ports are flat packed vectors. A group of per-lane or per-bank fields of
width W holds index j in bits W*j+W-1 to W*j. S is the slot width,
log2(``ROB_DEPTH``) rounded up, which is 4 at a ``ROB_DEPTH`` of 12. Tile k
holds lane k and bank k.

=======================  ====  =====  =====================================================
Port                     Dir   Width  Description
=======================  ====  =====  =====================================================
``clk``                  in    1      core clock
``rst_n``                in    1      synchronous reset from the top's core synchronizer,
                                      registered once in the tile
``scan_en``              in    1      scan enable, unused in the RTL
``scan_in``              in    5      scan inputs, unused in the RTL
``scan_out``             out   5      scan outputs, tied to 0 in the RTL
``lane_base``            in    12     core copy of this column's base, constant during a
                                      query
``lane_in_valid``        in    1      one row's code for this lane
``lane_in_code``         in    16     the code
``lane_in_slot``         in    S      reorder slot (section 5.3)
``head_valid``           out   1      the lane pops its reorder head to the top
``head_value``           out   96     value, byte 0 in bits 7 to 0, bytes at and beyond
                                      the length zero
``head_length``          out   4      0 to 12
``head_credit``          in    1      the top returns one head-buffer credit
``request_valid``        out   1      miss request from this lane
``request_bank``         out   2      ``index[1:0]``
``request_entry``        out   10     ``index[11:2]``
``request_slot``         out   S      reorder slot of the row
``request_credit``       in    4      bit b: bank b returned one queue credit to this lane
``queue_valid``          in    4      bit j: a request from lane j into this bank
``queue_entry``          in    40     entry of lane j's request, W = 10
``queue_slot``           in    4S     slot of lane j's request, W = S
``queue_credit``         out   4      bit j: one entry of lane j's queue was popped
``response_valid``       out   1      this bank answers one miss
``response_lane``        out   2      lane that asked
``response_slot``        out   S      slot of the answered request
``response_value``       out   96     value, bytes at and beyond the length zero
``response_length``      out   4      0 to 12
``return_valid``         in    4      bit b: response from bank b to this lane
``return_slot``          in    4S     slot of bank b's response, W = S
``return_value``         in    384    value of bank b's response, W = 96
``return_length``        in    16     length of bank b's response, W = 4
``cache_clear``          in    1      clear every valid bit of this lane's cache
``table_write_valid``    in    1      write one word of this bank's tables
``table_write_heap``     in    1      0 for the offset table, 1 for the heap
``table_write_address``  in    9      heap word W, or offset table word in bits 7 to 0
``table_write_data``     in    128    the word
``fill_pending``         out   1      a miss is outstanding, or a response has arrived
                                      whose fill is not yet written
``miss_event``           out   1      one pulse per lookup that missed
=======================  ====  =====  =====================================================

The top connects the tiles as follows. A lane's request goes through one
register to ``queue_valid[k]`` and its fields in the tile of ``request_bank``,
where k is the requesting lane. A bank's response goes through one register to
``return_valid[b]`` and its fields in the tile of ``response_lane``, where b is
the answering bank. Bit j of tile b's ``queue_credit`` goes through one
register to bit b of tile j's ``request_credit``. After reset a lane holds 12
queue credits for each bank and three head credits.

A lane spends one head credit at each edge at which it raises ``head_valid``.
The top raises ``head_credit`` in the cycle after the edge at which the packer
takes that lane's head. The tile registers it, and the lane can spend the
credit in the cycle after that register is loaded. A credit spent at edge n
can therefore be spent again at edge n+3, and three credits keep one row per
cycle. ``head_value`` and ``head_length`` hold the last head until the next
one is popped.

2 Rows
======

2.1 Codes and indices
---------------------

A code beat is one row. The code of column k is
``c_k = s_codes_tdata[16k+15:16k]`` and its index is
``index_k = (c_k[11:0] + base_k) mod 4096``, where ``base_k`` is the base copy
used by the query (section 6). Code bits 15 to 12 are ignored.

2.2 Row format
--------------

Each accepted code beat gives one output row in one beat, in input order. The
row's bytes are given below, where ``len_k`` is the length of column k's value
and L is the sum of the four lengths.

===================  ================================================================
Bytes                Contents
===================  ================================================================
0 to 3               row number within the query, little-endian, 32 bits
4 + 2k, k = 0 to 3   offset of column k's value from byte 0 of the row,
                     16 plus the sum of ``len_j`` for j < k
5 + 2k, k = 0 to 3   ``len_k``, 0 to 12
12 to 15             zero
16 to 16 + L - 1     the four values, column 0 first, each value's byte 0 first
16 + L to 63         zero
===================  ================================================================

``m_rows_tkeep[i]`` is 1 exactly for i < 16 + L. ``m_rows_tlast`` equals the
``s_codes_tlast`` of the row's code beat. The row number is 0 for the first
beat accepted after reset, after a beat with ``s_codes_tlast`` and after a
load's last beat, and counts up by one per beat within a query, wrapping at
2^32.

2.3 Output handshake
--------------------

``m_rows`` follows AXI4-Stream. Once ``m_rows_tvalid`` is high it stays high,
with the data stable, until ``m_rows_tready`` is high. Rows wait in a 64-row
FIFO and a two-entry output stage. While ``m_rows_tready`` is low, rows
collect there, and the input stops accepting code beats once ``ROB_DEPTH``
rows are in flight. No row is dropped. With ``m_rows_tready`` held low from an
empty block, the block accepts 78 code beats (64 in the FIFO, two in the
output stage and ``ROB_DEPTH`` in flight).

2.4 Rate and latency
--------------------

The block accepts and sends one row per ``clk`` cycle while every lookup hits
and ``m_rows_tready`` is held high. A row whose four lookups hit, on an
otherwise idle block with ``m_rows_tready`` high, completes its output
handshake (``m_rows_tvalid`` and ``m_rows_tready`` both high) at most 12
``clk`` cycles after the cycle in which its code beat was accepted, counting
that cycle as 0. Misses add latency and depend on bank contention, so no
latency is specified for them.

3 Dictionary
============

3.1 Offset table
----------------

The dictionary has 4,096 entries. Entry e lives in bank ``e[1:0]``. Its field
is in word ``e[11:4]`` of that bank's offset table, at bits 32f+31 to 32f of
the word, where f is ``e[3:2]``. The field format is given below.

==========  ===================================================================
Field bits  Contents
==========  ===================================================================
12 to 0     offset, byte address in the bank's 8,192-byte heap
19 to 16    length; 13, 14 and 15 are taken as 12
others      ignored
==========  ===================================================================

3.2 Heap and values
-------------------

The heap of a bank holds 8,192 bytes as 512 words of 16 bytes. Byte i of word
W is heap byte 16W + i and lies in bits 8i+7 to 8i of the word. The value of
entry e is the heap bytes (offset + i) mod 8,192 of bank ``e[1:0]``, for
i from 0 to the length minus 1. A value can run from word 511 into word 0.

3.3 Load beats
--------------

A load is a run of beats on ``s_load`` ending with a beat with
``s_load_tlast``. Each accepted beat writes one 128-bit word, addressed by
``s_load_tuser`` as below. ``s_load_tdata`` is the word, either four offset
fields (field f in bits 32f+31 to 32f) or 16 heap bytes (byte i in bits 8i+7
to 8i).

=============  ===========  ===================================================
``tuser[11]``  Table        Address
=============  ===========  ===================================================
0              offset       bank ``tuser[1:0]``, word ``tuser[9:2]``,
                            ``tuser[10]`` ignored
1              heap         bank ``tuser[1:0]``, word W = ``tuser[10:2]``
=============  ===========  ===================================================

A load may write any set of words in any order, and the words it does not
write keep their contents. Words that no load has written since power-up hold
undefined values.

4 Worked example
================

This example gives the load beats, registers and code beat for one row with
values of 2, 3, 1 and 4 bytes. One of them crosses from heap word 511 to word
0, and one base wraps around the dictionary.

The registers hold BASE0 = 0x000, BASE1 = 0x400, BASE2 = 0xFFF and
BASE3 = 0x000 when the first beat of the query is accepted. The code beat has
``s_codes_tdata = 0x8007_0002_0123_0004`` and ``s_codes_tlast = 1``. Its
columns resolve as below.

======  ======  =====  ====  =====  ==========  ===================  ======
Column  Code    Index  Bank  Word   Field       Offset, length       Value
======  ======  =====  ====  =====  ==========  ===================  ======
0       0x0004  0x004  0     0x00   1           0x0000, 2            "ab"
1       0x0123  0x523  3     0x52   0           0x1FFE, 3            "xyz"
2       0x0002  0x001  1     0x00   0           0x0005, 1            0x2A
3       0x8007  0x007  3     0x00   1           0x0013, 4            "1234"
======  ======  =====  ====  =====  ==========  ===================  ======

The load below stores these entries. All bytes not listed are zero, and the
beats may come in any order. The tdata column gives the 128-bit word in
hexadecimal.

========  ======================================  =========================================
tuser     Word                                    tdata
========  ======================================  =========================================
0x000     offset, bank 0, word 0x00               0x0000_0000_0000_0000_0002_0000_0000_0000
0x14B     offset, bank 3, word 0x52               0x0000_0000_0000_0000_0000_0000_0003_1FFE
0x001     offset, bank 1, word 0x00               0x0000_0000_0000_0000_0000_0000_0001_0005
0x003     offset, bank 3, word 0x00               0x0000_0000_0000_0000_0004_0013_0000_0000
0x800     heap, bank 0, W = 0                     0x0000_0000_0000_0000_0000_0000_0000_6261
0xFFF     heap, bank 3, W = 511                   0x7978_0000_0000_0000_0000_0000_0000_0000
0x803     heap, bank 3, W = 0                     0x0000_0000_0000_0000_0000_0000_0000_007A
0x807     heap, bank 3, W = 1                     0x0000_0000_0000_0000_0034_3332_3100_0000
0x801     heap, bank 1, W = 0                     0x0000_0000_0000_0000_0000_2A00_0000_0000
========  ======================================  =========================================

The row is the first of its query, so its row number is 0. L is 10. The
expected bytes are listed below, and every byte from 26 to 63 is zero.

=====  ============================================================
Bytes  Values (hexadecimal)
=====  ============================================================
0-3    00 00 00 00
4-11   10 02 12 03 15 01 16 04
12-15  00 00 00 00
16-25  61 62 78 79 7A 2A 31 32 33 34
=====  ============================================================

As a 512-bit word, ``m_rows_tdata`` is
``0x3433_3231_2A7A_7978_6261_0000_0000_0416_0115_0312_0210_0000_0000``, with
zeros above. ``m_rows_tkeep`` is ``0x0000_0000_03FF_FFFF`` and
``m_rows_tlast`` is 1.

5 Queries and loads
===================

5.1 Codes port
--------------

A query is a run of code beats ending with a beat with ``s_codes_tlast``. The
block is between queries after a core reset, after a beat with
``s_codes_tlast`` and after a load's last beat, until the next code beat is
accepted.

``s_codes_tready`` is a register output. It is high in cycle n+1 exactly when
all of the following hold:

* the core domain is out of reset in cycles n and n+1 (section 7.1)
* no beat with ``s_codes_tlast`` was accepted at edge n
* no load is active after edge n, a load being active from the edge that takes
  it to the edge that accepts its last beat
* a query is open after edge n, or ``CONTROL.ENABLE`` was 1 in cycle n-1
  (section 6)
* fewer than ``ROB_DEPTH`` rows are in flight after edge n (section 5.3)

A load that is taken therefore holds the codes port from the cycle after the
take. After the load's last beat is accepted at edge L, ``s_codes_tready`` can
be high in cycle L+1, so the next code beat can be accepted at edge L+1.

5.2 Loads
---------

A load is taken at edge n when no query is open and no load is active after
edge n-1, ``s_load_tvalid`` is high in cycle n and no code beat is accepted at
edge n. Taking a load accepts no beat. A load that arrives during a query
waits, and is taken at the edge after the query's last beat, where
``s_codes_tready`` is low.

``s_load_tready`` is high in cycle n+1 exactly when all of the following hold:

* the core domain is out of reset in cycles n-1, n and n+1
* the load is active after edge n and its last beat was not accepted at edge n
* no row was in flight after edge n-1
* no tile's ``fill_pending`` was high in cycle n-1

On an idle block the first beat of a load can be accepted at the edge after
the take, except after a take at edge B+3 (section 7.2). After a query whose last row hit in all four lanes, with its last
beat accepted at edge T, the load is taken at edge T+1 and its first beat can
be accepted at edge T+9. Misses in flight and pending fills delay it further.
``s_load_tready`` is low while the core domain is in reset, and loads do not
depend on ``CONTROL.ENABLE``.

The first accepted beat of a load clears every cache valid bit in the four
lanes. The rows of the next query see the new dictionary.

5.3 Rows in flight and reorder slots
------------------------------------

A row is in flight from the edge that accepts its code beat until the edge
after the one at which the packer takes its four values. For a row whose four
lookups hit on an idle block, counting the accepting edge as edge 0, that is
edge 7. ``s_codes_tready`` is low while ``ROB_DEPTH`` rows are in flight.
While ``m_rows_tready`` stays high from a cycle in which the block holds no
row, each row leaves flight five edges before its handshake.

Each accepted code beat takes the next reorder slot. The slot is a running
count of the beats accepted since the core reset, modulo ``ROB_DEPTH``. It is
not the row number of section 2.2, which restarts at every query.

6 Base copies and enable
========================

The lanes use core copies of BASE0 to BASE3. Every ``clk`` edge takes a sample
of the four BASE registers and of ``CONTROL.ENABLE``. The copies are loaded
from that sample at the edge that accepts a query's first beat, so the bases
used by a query are the values of the BASE registers in the ``clk`` cycle
before the one in which its first beat is accepted. They hold for every row of
the query. A write to BASEk whose ``s_axil_bvalid`` was seen before the first
beat's ``s_codes_tvalid`` rose is always used.

The ENABLE sample acts only between queries (section 5.1), so clearing ENABLE
never stops a query in progress and only holds the next one. A write to CONTROL
accepted at the ``ctl_clk`` edge that coincides with ``clk`` edge m can raise
``s_codes_tready`` from ``clk`` cycle m+3.

7 Resets
========

7.1 Reset timing
----------------

Each reset input goes through a synchronizer of three flip-flops in its own
domain, so both its assertion and its release act on a clock edge of that
domain. The counts below are in ``clk`` edges for ``rst_n``.

If ``rst_n`` is first sampled low at edge A, the core domain is in reset from
cycle A+3. ``s_codes_tready``, ``s_load_tready`` and ``m_rows_tvalid`` are low
from cycle A+3 on, and the core registers are cleared at edge A+3. Every row
that has not been handed over on ``m_rows`` by edge A+2 is dropped, including
a row whose code beat was accepted at edge A+2.

If ``rst_n`` is first sampled high at edge B, cycle B+3 is the first cycle out
of reset. The readies are still low in that cycle, and the earliest code beat
is accepted at edge B+4.

The control domain follows the same counts in ``ctl_clk`` edges for
``ctl_rst_n``. The inputs are asynchronous, so a pulse must span a clock edge
with setup and hold met to be sampled. A reset is specified for an input held
low across at least four edges of its domain's clock, and a shorter pulse is
not specified.

7.2 Core reset
--------------

While the core domain is in reset, ``s_codes_tready``, ``s_load_tready`` and
``m_rows_tvalid`` are 0. A core reset alone has the effects below and leaves
the control domain running.

* Every row in flight is dropped, including the rows in the FIFO and the
  output stage.
* The reorder buffers, queues, head buffers and packer are emptied, every cache
  valid bit is cleared and every fill is dropped.
* A load in progress is cut short. Every beat that it accepted is written,
  and every other word keeps its contents. Without a load in progress the
  dictionary is kept, because the SRAM contents are not reset.
* ROW_COUNT, MISS_COUNT, the reorder slot count and the base copies return to
  0, and the block is between queries.
* CONTROL and BASE0 to BASE3 keep their values, and AXI4-Lite transactions
  carry on.

With ENABLE still set, the first code beat after the reset can be accepted at
edge B+4. A load presented in cycle B+3 is taken at edge B+3, because no code
beat can be accepted there, and its first beat can be accepted at edge B+5.

A read accepted at a ``ctl_clk`` edge from A+4 until the core domain leaves
reset returns 0 from FIFO_LEVEL, ROW_COUNT, MISS_COUNT and STATUS bits 2 to 0,
because those registers are cleared at edge A+3 (section 8.2); in B1, STATUS
bit 8 keeps its value (section 9.2).

7.3 Control reset
-----------------

While the control domain is in reset, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are 0, and a
transaction in progress is dropped without a response. A control reset alone
returns CONTROL and BASE0 to BASE3 to 0. The base copies and the rows in
flight are untouched, and a query in progress runs to its last beat with its
copies. With ENABLE at 0, no new query starts until ENABLE is set again, and the
bases are 0 until firmware writes them. Loads are still taken between queries.

If ``ctl_rst_n`` is first sampled high at ``ctl_clk`` edge B, a write whose
``s_axil_awvalid`` and ``s_axil_wvalid`` are held high across the release sees
``s_axil_awready`` and ``s_axil_wready`` high in ``ctl_clk`` cycle B+4 and is
accepted at edge B+4. A read whose ``s_axil_arvalid`` is held high is accepted
at edge B+4 in the same way.

8 Registers
===========

8.1 Register map
----------------

The registers are reached through AXI4-Lite on ``ctl_clk`` with 32-bit data
and an 8-bit address, of which bits 1 and 0 are ignored. They are listed
below. Unlisted bits read 0. The reset column gives the value after reset and
the reset that sets it.

======  ==========  ======  =============  ==================================================
Offset  Name        Access  Reset          Bits
======  ==========  ======  =============  ==================================================
0x00    CONTROL     rw      0, control     [0] ENABLE, lets a new query start
0x04    STATUS      ro      live           [0] QUERY_OPEN, [1] LOAD_ACTIVE, [2] BUSY,
                                           [8] reserved, reads 0 in A0
0x08    FIFO_LEVEL  ro      0, core        [6:0] rows written into the FIFO and not yet
                                           sent, 0 to 66 (section 8.2)
0x10    BASE0       rw      0, control     [11:0] base of column 0
0x14    BASE1       rw      0, control     [11:0] base of column 1
0x18    BASE2       rw      0, control     [11:0] base of column 2
0x1C    BASE3       rw      0, control     [11:0] base of column 3
0x20    ROW_COUNT   ro      0, core        [31:0] rows sent on ``m_rows`` since core reset,
                                           wrapping
0x24    MISS_COUNT  ro      0, core        [31:0] cache lookups that missed since core
                                           reset, wrapping
======  ==========  ======  =============  ==================================================

The STATUS bits are defined below.

===  ===========  ===============================================================
Bit  Name         Set while
===  ===========  ===============================================================
0    QUERY_OPEN   a query's first beat has been accepted and its last beat has
                  not (a one-beat query never shows it)
1    LOAD_ACTIVE  a load has been taken and its last beat has not been accepted
2    BUSY         rows are in flight or the FIFO or the output stage holds a row
8    reserved     reads 0 in A0 (section 9)
===  ===========  ===============================================================

8.2 Core values
---------------

STATUS, FIFO_LEVEL, ROW_COUNT and MISS_COUNT are core-domain registers read
directly, since the two clocks are synchronous. A read accepted at the
``ctl_clk`` edge that coincides with ``clk`` edge m returns them as they stood
after ``clk`` edge m-1. QUERY_OPEN and LOAD_ACTIVE are the input stage's own
state. The other values are registered from events, which makes them later
than the events by the amounts below.

FIFO_LEVEL counts the rows written into the FIFO macros and not yet handed
over on ``m_rows``. It includes a row being read from the macros and the rows
in both output entries, and excludes the packer's three stages and the rows
still in the tiles, which gives a range of 0 to 66. It is computed from the
registers as they stood after the previous ``clk`` edge, so a read at edge m
gives the level after edge m-2. BUSY is registered from the rows in flight,
the packer stages and FIFO_LEVEL, one ``clk`` edge after them. Outside a core
reset, BUSY after edge x is 1 exactly when a row accepted by edge x-1 has not
been handed over by edge x-2.

ROW_COUNT and MISS_COUNT count registered events, so each lags by one more
``clk`` cycle. A read at edge m gives ROW_COUNT including every handshake on
``m_rows`` up to edge m-2, and MISS_COUNT including every tile ``miss_event``
pulse up to cycle m-2.

8.3 Cache replacement and MISS_COUNT
------------------------------------

MISS_COUNT counts every lookup that misses in a lane's cache, including a
lookup of an entry whose fill is still pending. Whether a lookup hits follows
from the rules below.

* A load's first beat clears every valid bit of the four caches and leaves the
  order of the ways as it is.
* A fill goes into an invalid way of its set, way 0 first, or else into the
  least recently used way. The way is chosen when the fill is written.
* A hit or a fill makes its way the most recently used. When a hit and a fill
  reach one set in one cycle, the filled way becomes the most recently used.
* A fill whose entry is already valid in its set is dropped.
* An entry held in both ways, after two misses on it, is read from way 0.

A fill waits for cycles without a lookup, and some responses are not filled
at all (section 10). When every fill of a lane is written before that lane's
next lookup, MISS_COUNT follows exactly from the rules above. Under traffic
without gaps it also depends on timing. A stream of misses without a gap
leaves a fill no free cycle, so after a load lookups keep missing until the
input stalls.

8.4 AXI4-Lite timing
--------------------

Each channel handles one transaction at a time. If ``s_axil_awvalid`` and
``s_axil_wvalid`` are both high in ``ctl_clk`` cycle n, with no write
outstanding, ``s_axil_awready`` and ``s_axil_wready`` are high together in
cycle n+1 and the write is accepted at edge n+1. The readies are high in no
other cycle, so the address and data of a write are always accepted together.
The register is written at edge n+1, and only the bytes whose
``s_axil_wstrb`` bit is set are written. ``s_axil_bvalid`` is high from cycle
n+2 until the cycle in which ``s_axil_bready`` is high. If the B handshake
takes place at edge k, the readies of the next write are high at the earliest
in cycle k+2.

Reads follow the same timing. If ``s_axil_arvalid`` is high in cycle n,
``s_axil_arready`` is high in cycle n+1 and the read is accepted at edge n+1.
``s_axil_rdata`` is loaded at that edge and ``s_axil_rvalid`` is high, with
the data stable, from cycle n+2 until the cycle in which ``s_axil_rready`` is
high. The next ``s_axil_arready`` comes at the earliest two cycles after the
R handshake. A read accepted at the same edge as a write returns the value
before the write.

Reads of unmapped addresses return 0. Writes to unmapped addresses and to
read-only registers are ignored. ``s_axil_bresp`` and ``s_axil_rresp`` are
always OKAY.

9 Respin B1
===========

Revision B1 changes two visible behaviours. Everything else is as in A0.

9.1 Bank arbitration
--------------------

At each bank, a lane queue holding 8 or more entries wins ahead of
round-robin order, and among several such queues round-robin order holds. The
bank still grants one queue in every cycle in which a queue holds a request,
and the round-robin pointer moves past the granted lane as in A0. The change
alters only the order in which misses are served, so row contents and row
order are unchanged and only timing and MISS_COUNT can differ.

A queue with fewer than 8 entries waits while another queue of its bank is
full. Every lane works on the same rows in flight, so no lane adds requests
once ``ROB_DEPTH`` rows are in flight behind the waiting one. The full queues
then drain below 8 entries and the waiting queue is served, so the wait is
bounded. A lane makes at most one request per row, and only the rows ahead of
the waiting one can leave, so at most 2 x 12 - 1 = 23 rows are in flight at
some time during the wait. The bank grants another lane in every cycle of the
wait, each at most 23 times, so the wait lasts at most 3 x 23 = 69 cycles,
against 3 in A0.

9.2 STATUS bit 8
----------------

STATUS bit 8 (FIFO_HIGH) becomes a sticky flag in the core domain. The
FIFO level that sets it is the FIFO_LEVEL register of section 8.2, and a read
accepted at the ``ctl_clk`` edge that coincides with ``clk`` edge m returns
the flag as it stood after ``clk`` edge m-1, like the other core values. A
read accepted at the edge that accepts a clearing write returns the flag as it
would stand after edge m-1 without the clear, as section 10 gives for a read
and a write of one register in one cycle. The flag follows the rules below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Event
     - Effect on bit 8
   * - FIFO_LEVEL is 56 or more in a ``clk`` cycle
     - Set at the edge that ends the cycle.
   * - Write to STATUS with data bit 8 and ``s_axil_wstrb[1]`` both set,
       accepted at ``ctl_clk`` edge E
     - Cleared at ``clk`` edge E-1, which ends the first of the two ``clk``
       cycles of the ``ctl_clk`` cycle in which the readies are high. A level
       of 56 or more in that cycle wins over the clear. The clear does not act
       at edge E, so a level of 56 or more in the second cycle sets the bit
       again and is kept.
   * - Write to STATUS with data bit 8 clear, or with ``s_axil_wstrb[1]``
       clear
     - None.
   * - Control reset
     - Cleared while the control domain is in reset (section 7.3), together
       with CONTROL and BASE0 to BASE3. A level of 56 or more after the
       release sets it again.
   * - Core reset
     - None. FIFO_LEVEL returns to 0, so the bit keeps its value until
       firmware clears it.
   * - Scan shift
     - The bit holds whatever the chain shifted into its flop, and is
       unknown to firmware until a control reset or a write of one.

The clear needs ``s_axil_wstrb[1]`` because bit 8 lies in byte 1 and, as for
CONTROL and BASE0 to BASE3, only the bytes whose strobe is set are written. A
write to STATUS has no other effect, and its response is OKAY.

10 Requests that meet
=====================

The outcome of every case in which two requests meet on one address or
resource is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Load and code beat in the same cycle between queries, with
       ``s_codes_tready`` high
     - The code beat is accepted and starts a query. The load waits and is
       taken at the edge after the one that accepts the query's last beat.
   * - Load at a query boundary, with no code beat accepted
     - The load is taken. In the cycle after a beat with ``s_codes_tlast``,
       ``s_codes_tready`` is low, so a load present then is always taken
       ahead of the next query.
   * - Load presented in mid-query
     - The load waits and is taken at the edge after the one that accepts
       the query's last beat. Code beats are then held until the edge after
       the load's last beat.
   * - Load beat against a lookup or a fill on a table or cache macro
     - They never meet. Load beats are accepted only once no row is in
       flight and no miss or fill is pending.
   * - Two or more banks answer one lane in one cycle
     - All responses are taken into their different reorder slots, and row
       contents and order are unaffected. Only the response from the lowest
       bank number is filled into the cache.
   * - Fill against a lookup on the cache macro
     - The lookup has the macro. A fill reads its set in one cycle without a
       lookup and writes it in a later cycle without a lookup. A newer
       response replaces a fill that has not read its set. A response that
       arrives in the cycle in which the fill reads its set, or after it and
       before the cycle in which the fill writes, is not filled. A response
       that arrives in the cycle in which the fill writes is taken as the fill
       register frees. Row contents are unaffected, and MISS_COUNT can rise.
   * - Hit and fill on one set in one cycle
     - The filled way becomes the most recently used (section 8.3).
   * - Two misses on one entry before its first fill is written
     - Both responses complete their rows. The entry can end up in both ways
       of its set, each holding the current value, and lookups then read
       way 0.
   * - Control write to BASEk or CONTROL against the core copies
     - The query uses the values of the ``clk`` cycle before the one that
       accepts its first beat (section 6). A write during a query is used
       from the next query.
   * - Core reset alone in mid-traffic
     - As in section 7.2. The control registers are kept.
   * - Control reset alone in mid-traffic
     - As in section 7.3. Rows in flight and the running query are kept.
   * - Both resets together
     - The effects of both, in each domain's own cycles.
   * - Read and write of one register in one ``ctl_clk`` cycle
     - The read returns the value before the write.
   * - Read and write of different registers in one cycle
     - Both complete independently.
   * - Core value changes in the cycle of a read
     - The value as it stood after the ``clk`` edge before the accepting
       edge is returned (section 8.2).
   * - Write to STATUS bit 8
     - A0 ignores it and bit 8 reads 0. In B1 the clear acts in the strobe's
       first ``clk`` cycle and a set in that cycle wins (section 9).
