===============================
Platypus-DMU integration notes
===============================

1 Block
=======

Platypus-DMU is the hardened block ``dmu``, placed 16 times in the
accelerator, once per scan pipeline. The scan decoder and the chip DMA sit to
its west and the row writer to its east. The block is a 312.12 um square in
ASAP7 and holds four copies of the hardened partition ``dmu_tile``, a
138.24 um square. Its ports and behaviour are given in Platypus-DMU interface
and its design in Platypus-DMU specification.

The block is delivered in two revisions. A0 is the first tape-out. B1 is a
metal-only respin of A0 with the two changes of Platypus-DMU interface,
section 9, and keeps every cell, pin and supply strap of A0. Both revisions
come with the views of section 9 for both levels.

The tile now routes its signals on M1 to M5 only (section 7). Figures
measured on the earlier tiles, routed up to M6, no longer apply and are not
given here. Each measured figure names the run of Platypus-DMU runs that made
it: R37 for the clocks, the IR drop and the open items, on the layout
that ``make signoff`` builds at this revision; R36 for the port slack by
interface, whose endpoint figures R37 repeats; R24, one ``make signoff`` of
both levels from a clean checkout, for the rest unless another run is named.
A table entry reads "not measured" where that run did not measure the
figure. Release 1.0 is run R27, and its views are R27's; the views that
``make handoff`` writes at this revision were last written in R37. The tile
signs off at both revisions and the top does not (section 12).

2 Clocks
========

The block takes two clocks on their own pins and holds no divider or clock
gate. The chip drives them as below.

===========  ==========  ==========================================================
Pin          Period      Requirement
===========  ==========  ==========================================================
``clk``      0.943 ns    core clock
``ctl_clk``  1.886 ns    ``clk`` divided by 2 from the same source, edge aligned
                         with ``clk`` at the block's pins
===========  ==========  ==========================================================

Paths between the two domains are timed as synchronous paths, so an offset
between the two clocks at the pins adds directly to their skew. In the shift
mode both clocks run at 10 ns.

The chip balances the block against its neighbours with the insertion delay
of each clock, from its pin to the block's registers. The limits are 595 ps
for ``clk`` and 714 ps for ``ctl_clk`` at the slow corner, with at most
100 ps of skew per clock across both levels (Platypus-DMU specification,
section 8.2). The ``ctl_clk`` sinks are built to the same insertion as the
``clk`` sinks. The insertion measured flat across both levels is given below.

===========  ========  ========  ========  ========
Clock        Revision  Earliest  Latest    Skew
===========  ========  ========  ========  ========
``clk``      A0        441.9 ps  503.7 ps  61.9 ps
``clk``      B1        441.9 ps  503.8 ps  61.9 ps
``ctl_clk``  A0        408.9 ps  418.6 ps  9.7 ps
``ctl_clk``  B1        409.1 ps  419.2 ps  10.1 ps
===========  ========  ========  ========  ========

The figures are those of runs record R37, in the functional mode at the slow
corner, the corner of the limits; the flat timing measures no other. Both
clocks are within their limits at both revisions.

The Liberty views carry the insertion inside their arcs. A clock-to-output
arc starts at the clock pin, and a setup or hold arc ends there, so the chip
adds no latency of its own for the block's clock pins.

3 Resets
========

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both
are active low, may assert and release at any time and need no timing
relation to the clocks. Each passes through its own synchronizer of three
plain flip-flops clocked by its domain's clock, so the clock must run for the
reset to take effect. The entry and exit delays are given in Platypus-DMU
interface, section 7.1. The two resets are independent, and either may be used
alone in mid-traffic.

After power-up both resets are asserted with both clocks running. Once they are
released, a dictionary is loaded on ``s_load`` and firmware writes BASE0 to
BASE3 and sets ``CONTROL.ENABLE``. Code beats are accepted from then on.

4 Port timing
=============

Each interface has a budget, the delay outside the block against its clock.
It applies to both directions of the interface's handshake, with a minimum of
0 ps. The inside share is the period less the budget and the 30 ps of setup
uncertainty. The budgets and shares are given below.

==============  ==========================  ===========  =======  ============
Interface       Ports                       Clock        Budget   Inside share
==============  ==========================  ===========  =======  ============
codes           ``s_codes_*``               ``clk``      380 ps   533 ps
load            ``s_load_*``                ``clk``      425 ps   488 ps
rows            ``m_rows_*``                ``clk``      520 ps   393 ps
AXI4-Lite       ``s_axil_*``                ``ctl_clk``  940 ps   916 ps
core scan       ``scan_en``, chains 0 to    ``clk``      377 ps   536 ps
                26 of ``scan_in`` and
                ``scan_out``
control scan    chain 27 of ``scan_in``     ``ctl_clk``  377 ps   1,479 ps
                and ``scan_out``
==============  ==========================  ===========  =======  ============

The budgets count from the clock as it arrives at the block's port registers,
not from the clock pin, because the chip balances that arrival against its
neighbours (section 2). The constraints express this with a reference pin, the
clock pin of the port register whose arrival lies nearest the mean of all
port registers. The scan ports have no budget of their own and take 40% of
the core period in both modes.

Every data input is registered next to its pin; ``m_rows_tready`` loads only
35 flops of the output stage, the 33 copies of its read pointer and the valid
flags of its two entries. The ``m_rows`` outputs come from the output stage's
two entries, selected by its read pointer, and ``m_rows_tvalid`` is also
masked by the synchronized core reset, so that it is low in the first cycle
of reset. Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output is
loaded with 5 fF in the constraints. The resets have an input
delay of 0 ps, their wire to the first synchronizer stage is bounded by one
core period, and no hold check applies to them.

The worst slack of each interface in the functional mode, from the top's
sign-off timing of revision A0 in runs record R36, is given below. B1 differs
by at most 0.3 ps, except AXI4-Lite setup at +401.4 ps.

==============  ===================  ===================
Interface       Setup, slow corner   Hold, fast corner
==============  ===================  ===================
codes           +25.3 ps             +6.6 ps
load            +49.9 ps             +10.5 ps
rows            -56.7 ps             +30.6 ps
AXI4-Lite       +421.6 ps            +8.7 ps
core scan       -79.6 ps             +6.3 ps
control scan    +1,126.1 ps          +127.2 ps
==============  ===================  ===================

The sign-off report gives the worst slack of each endpoint with the start of
that path. Each figure is therefore the worst over the interface's output
ports and over the registers whose worst path starts at one of its input
ports. The rows miss is at ``m_rows_tvalid``, from the core reset register
near the die's centre through one buffered net of about 55 fF to the
masking gate beside the east edge, and the core scan miss at ``scan_out[25]``, through wire
buffers of the repair on the routed database (section 12).

5 Pins
======

The pins are placed on the die edges as below. The centre arms are the channels
between the tiles, and each meets an edge at its middle. Pins on the east and
west edges are on M4, and pins on the north and south edges on M5, at least
two tracks apart.

=====================================  ======  ==================================================
Pins                                   Edge    Position
=====================================  ======  ==================================================
``s_codes_*``                          west    40 um span just north of the centre arm
``s_load_*``                           west    60 um span just south of the centre arm
``m_rows_tdata``, ``m_rows_tkeep``     east    eight spans, one beside each FIFO macro, holding
                                               that macro's 64 data bits and 8 keep bits
``m_rows_tvalid``, ``m_rows_tlast``,   east    mouth of the centre arm
``m_rows_tready``
``clk``, ``ctl_clk``, ``rst_n``        north   within 3 um of the middle of the edge
``s_axil_*``, ``ctl_rst_n``            north   58 um span west of the clocks
``scan_en``, ``scan_in``,              south   30 um span at the middle of the edge
``scan_out``
=====================================  ======  ==================================================

The clocks enter at the middle of the north edge, so each tree starts equally
far from the four tiles, and the core reset enters beside them. The scan pins
lead to the tiles' chain ends at the die centre. The LEF view gives every
pin's exact shape. The tile's pin groups, which only the top connects, are
given in Platypus-DMU specification, section 9.2.

6 Supply and IR drop
====================

The supply nets are ``VDD`` and ``VSS`` at 0.63 V (slow corner). The block's
supply pins are its M7 straps, which run north to south across the whole die.
Each strap is 0.160 um wide, and the pattern repeats every 10.8 um with a VDD
strap and a VSS strap 5.4 um apart.

The chip grid must land on every M7 strap at most 10.8 um apart along its
length, for example with M8 straps of each net at a 10.8 um pitch and a V7 at
every crossing. A strap over a tile carries the current of a 10.8 um column
of that tile, so its drop between two feeds grows with the square of their
distance. It is about 1.4 mV at 10.8 um, and about 0.23 V if the strap were
fed only at the tile's edges (Platypus-DMU design review, L5).

Inside the block the grid is built as below.

============  ===========================================  =============================
Level         Straps                                       Joined to
============  ===========================================  =============================
``dmu``       M1 and M2 rails in every row, M5 and M6      the tiles' M6 straps where the
              straps at 5.4 um in the channels, M7 straps  M7 straps cross them
              over the whole die
``dmu_tile``  M1 and M2 rails in every row, M5 straps at   the SRAM macros' M4 supply
              2.7 um, M6 straps (a VDD and a VSS strap of  bars through the M5 straps
              0.288 um, 0.096 um apart) every 2.7 um
============  ===========================================  =============================

At both levels an M2-to-M5 via stack joins each rail to each M5 strap it
crosses. The final stage of each level and revision takes out a stack
where the router left a signal wire too close to it; the rail keeps its
stacks on the other straps. Four stacks are taken out at each revision
of the top and none in the tile (runs record R37), and the drops below are
measured without them.

The tile's M6 straps are its supply pins, and the top's M7 straps feed them
where they cross. Static IR drop is at most 2% per rail (12.6 mV) from the
block's M7 pins to any cell, shared as 1.0% in the tile and 1.0% in the top
because the drops of the two levels add (Platypus-DMU specification,
section 10). The drop of the chip grid up to those pins lies outside this
budget. The measured drops are given below.

============  ============  ============
Level         VDD           VSS
============  ============  ============
``dmu_tile``  0.20% (R37)   0.43% (R37)
``dmu``       0.67% (R37)   0.57% (R37)
sum           0.87% (R37)   1.00% (R37)
============  ============  ============

7 Routing layers
================

Each level routes on the layers below, and its LEF view blocks the layers it
uses. The tile routes its signals on M1 to M5 and keeps M6 for its supply
straps. Its LEF blocks M1 to M5 over the whole outline and shows on M6 only
the straps, as supply pins, with no blockage. The top therefore routes east
to west over the tiles on M6 between the straps, and north to south over the
tiles on M7.

============  ========  ===========  ==================  ===============================
Level         Signals   Supply pins  LEF blockage        Free over the level
============  ========  ===========  ==================  ===============================
``dmu_tile``  M1 to M5  M6 straps    M1 to M5, whole     M6 between the straps, M7 and
                                     outline             above
``dmu``       M1 to M7  M7 straps    M1 to M7, whole     M8 and M9
                                     outline
============  ========  ===========  ==================  ===============================

Over the block the chip routes on M8 and M9 only. Its M8 supply straps drop to
the block's M7 straps through V7. The tracks that the tile leaves to the top
on M6 and M7 are counted in Platypus-DMU specification, section 9.4. The
number of the top's nets whose global route crosses a tile on each layer,
more than 2 um inside its edges, is given below.

=====  ===================
Layer  Nets over the tiles
=====  ===================
M6     912 (R24)
M7     not measured
=====  ===================

The count is taken on the routed top and covers the east to west layers
only, so M7 is not measured.

8 Scan and modes
================

The block has two modes. In ``func`` the clocks run at the periods of
section 2 and ``scan_en`` is low. In ``shift`` every clock runs at 10 ns
(100 MHz) and ``scan_en`` is high. Both resets are held released while scan is
used, because the reset synchronizer flops are not on the chains. There is no
``test_mode`` pin.

The block has 28 chains on ``scan_in[27:0]`` and ``scan_out[27:0]``, each
holding flops of one clock domain. The chains are mapped to the ports as
below, where tile k holds lane k and bank k.

=========================================  =========================  ===========  ====================
Ports                                      Chain                      Clock        Flops
=========================================  =========================  ===========  ====================
``scan_in[5k+i]``, ``scan_out[5k+i]``      chain i of ``u_tile<k>``,  ``clk``      782 each, 780 for
                                           k = 0 to 3, i = 0 to 4                  i = 4 (R24)
``scan_in[26:20]``, ``scan_out[26:20]``    the top's own flops        ``clk``      704 each (R24)
``scan_in[27]``, ``scan_out[27]``          the control block's flops  ``ctl_clk``  111 (R24)
=========================================  =========================  ===========  ====================

Chains 0 to 19 pass through the tiles, whose own chains 0 to 4 run between
the tile's ``scan_in`` and ``scan_out`` ports. The sizing of the chains is
given in Platypus-DMU specification, section 11.1.

9 Hand-off views
================

``make handoff`` writes the views of both revisions and both levels, each
revision in a folder of its own (``build/handoff/A0`` and
``build/handoff/B1``) with one folder per level. ``make handoff-a0`` and
``make handoff-b1`` write one revision. The views are made from each
revision's final layouts. Those of A0 are written by the flow into
``build/<level>`` and those of B1 by the respin's change script into
``build/b1/<level>``. A revision whose layouts are missing stops the target
with the list of missing files before any view is written. Each revision
folder also holds a ``SHA256SUMS`` list of its files. The source and output
folders can be moved with ``HANDOFF_SOURCE_A0``, ``HANDOFF_SOURCE_B1`` and
``HANDOFF_DIR``.

For release 1.0, ``make signoff`` (R27) wrote the eleven views of each
level and revision in 23 minutes. The LEF views of A0 and B1 are the same
file at both levels, as a metal-only change must leave them, and the GDS
views differ on metal and via layers only (section 10).

The views of each level are listed below, with ``<level>`` standing for
``dmu_tile`` or ``dmu``.

=============================  ===========================================================
File                           Contents
=============================  ===========================================================
``<level>.gds``                final layout, with the tiles' and the cells' layouts
                               merged and the SRAM macros as empty cells
``<level>.lef``                abstract with pins, supply pins and blockages (section 7)
``<level>_slow.lib``           timing model at the slow corner
``<level>_typical.lib``        timing model at the typical corner
``<level>_fast.lib``           timing model at the fast corner
``<level>.v``                  final netlist without fillers and taps
``<level>_slow.spef``          extracted parasitics for the slow corner
``<level>_typical.spef``       extracted parasitics for the typical corner
``<level>_fast.spef``          extracted parasitics for the fast corner
``<level>_func.sdc``           constraints of the functional mode
``<level>_shift.sdc``          constraints of the scan shift mode
=============================  ===========================================================

The corners are those of the ASAP7 libraries, as below.

=========  ==========  =======  ===========
Corner     Library     Supply   Temperature
=========  ==========  =======  ===========
slow       SS          0.63 V   100 C
typical    TT          0.70 V   25 C
fast       FF          0.77 V   0 C
=========  ==========  =======  ===========

Each timing model is written in an OpenROAD session that loads its own corner
alone, because with several corners loaded the model writer gives the fast
model the slow corner's clock-to-output delays. The top's models read the
tile's models of the same revision and corner. The models are written from
the functional constraints without the inputs' driving cell, which would
otherwise be counted into every input arc, so the chip's own drivers take its
place.

The model writer gives each output one clock-to-output arc, taken from the
latest arrival at each edge, and drops the derates. At the fast corner, which
decides hold, the tile's outputs would then read up to 9.4 ps late, and hold
into the top's head buffers would read 7 ps better than in a flat analysis
(runs record R32). The fast model's clock-to-output tables are therefore
lowered at each output and edge by the latest nominal arrival less the
earliest, so that they give the earliest arrival. The setup check at the
fast corner reads these outputs as early too; the slow and typical models
keep the latest arrival.

Beside each model in the build folder, the same session writes
``<level>_<corner>.insertion`` (not part of the hand-off),
the mean nominal clock arrival over the level's registers of ``clk``. The
model's clock tree arcs give only the earliest and the latest register, and
their midpoint lies 10.5 ps after the tile's mean at the slow and the fast
corner. The top balances its own registers against the tiles' by this mean,
since the port budgets count from the registers' mean arrival (runs record
R33).

The platform's extraction rules hold a single resistance and capacitance
model, so the three SPEF files of a level are copies of the parasitics that
the flow extracts from its final database and that its routed timing reads at
every corner. They cover the level's own nets, so a flat analysis of the
block reads both levels' netlists and SPEF files. The coupling between the
top's wires over a tile and the tile's wires below them is in neither file
(Platypus-DMU design review, L9).

The constraints of each mode are written out flat from the block's own
constraints on its final database, with all three corners and their
parasitics loaded. The port budgets name as their reference pin the port
register whose clock arrival lies nearest the mean at every corner
(section 4), and every input keeps its ``BUFx2_ASAP7_75t_R`` driving cell.

10 Layout XOR
=============

Revision B1 may differ from A0 on metal and via layers only (Platypus-DMU
specification, section 12.2). ``make xor LEVEL=<level>`` compares the B1
layout of a level with its A0 layout, layer by layer, and builds the B1
layout first when it is missing or older than the A0 database. Cells and
shapes are first compared through the hierarchy, and every area where the two
layouts differ is then compared flat with KLayout's boolean operations. The
check reports, for each layer that differs, the area that A0 has and B1 lacks,
the area that B1 has and A0 lacks, and the box that holds them.

The layers are classed by their names in the platform's layer map. ``M1`` to
``M9`` are metal layers and ``V1`` to ``V9`` via layers, whose drawing, pin
and label datatypes all count. ``V0`` joins M1 to the local interconnect
inside the cells, where no routing change reaches, so it is counted with the
cells' base layers. The check fails when any other layer differs, including a
layer that the map does not name, and it also fails when a layout is missing
or empty, cannot be read or has other than one top cell, or when the two
layouts have different database units. ``make signoff`` runs the check for
both levels.

``make xor-fault`` compares A0 with three inputs made from it by the scripts
in ``tests/cases``. A0 itself must pass with no difference. A copy with one
logic cell moved by three sites must fail and report every layer of that
cell. A copy with one added M3 wire must pass with M3 reported.

11 Estimates
============

The SRAM macros have typical-only views, so every figure that rests on them is
an estimate. This covers their timing at the slow corner (clock to output
218 ps, setup and hold 50 ps), the macro powers used for the IR analysis
(Platypus-DMU specification, section 10) and every slack and drop computed
from them, including the arcs of the Liberty views through the macros. The
measured figures (cell counts, utilization, WNS, TNS, hold, IR drop) are kept
in the runs records.

12 Open items
=============

The tile signs off at A0 and B1 (runs record R37), and the B1 layouts of
both levels differ from A0 on metal and via layers only. The top is not
signed off at either revision. The items below are open with the figures of
R37; those of release 1.0 are in runs record R27.

* The A0 top keeps 60 router violations after the repair on the routed
  database and the grid clearing, most of them in one box of the east arm
  (x 184 to 188 um, y 152 to 160 um) among the packer's second-stage
  gates (R37). It has 3 DRC markers, one a V6 spacing beside the grid's
  vias at x 204.8 um, and 13 LVS shorts, all between signal nets. Its GDS
  has one M3 gap of 8.0 nm between two signal wires' ends in that box,
  which the sign-off command's deck does not judge; ``make
  short-edge-space`` measures such gaps on the whole die. The B1 top,
  whose change's detailed route runs over the whole die, keeps 4 router
  violations, three in the same box and one at a tile's corner, and 2 LVS
  shorts between signal nets, and has no DRC marker and no such gap
  (R37).
* The top's setup slack is -79.6 ps at the slow corner (B1 -79.3 ps) at
  ``scan_out[25]``, through wire buffers of the repair on the routed
  database whose nets its incremental global route sends round the centre
  cross's overflow, -56.7 ps (B1 -56.5 ps) at ``m_rows_tvalid``, and
  -73.0 ps on 15 endpoints from the tiles' ``head_valid`` into the
  packer's reservation count.
* The top has 32 slew misses at the slow corner (B1 34), 14 at the typical
  and 9 at the fast, in both modes, on the same box's nets and the
  repair's rerouted nets.
* Flat across both levels, setup is -76.5 ps (B1 -77.1 ps) at the slow
  corner and hold -0.9 ps (B1 -8.4 ps) at the fast corner, in both modes.
* The B1 top misses hold by 8.4 ps at the fast corner, in both modes, on
  the path from ``u_control.write_word[0]`` through change 2's spare gates
  into its flop ``spare_8_sdfhx1_21``.
* Findings of the layer plan review (Platypus-DMU design review, section 4)
  are open. Among them, the top's IR analysis takes its supply along the
  whole of its M7 pins, not at the feed points of section 6.
* The three SPEF files of each level are copies of one extraction, since
  the platform's extraction rules hold one corner (section 9).
