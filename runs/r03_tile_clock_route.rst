=====================================
R03 Tile clock tree and global route
=====================================

:Level: ``dmu_tile``
:Stages: clock tree and global route (``make cts route LEVEL=dmu_tile THREADS=8``)
:Start: ``build/dmu_tile/4_place.odb`` of R02 (+118 ps with ideal clocks)

1 Clock tree
============

The memory clock pins leave the net before the tree is built and join the
register tree after it, as the sign-off tool's closing notes advise for
ASAP7. The first tree hung each on the nearest leaf net. The leaves sit among the flops, up to 72 um
from the macro pins, and the memories were clocked late::

    387.5 source latency u_bank.u_heap_even.u_macro/clk ^
   -231.5 target latency response_value[81]/CLK ^

Each memory now gets a buffer at a trunk net two levels above the leaves and
a second one beside its pin. A single buffer there loaded the trunk with
90 um of wire and skewed a quarter of the flops by 80 ps. The tree builder
also put its root at the centre of the sinks, 100 um from the ``clk`` pin,
where the port's driving cell took 77 ps to charge the wire. A buffer beside
the pin now drives it. Moving the root buffer to the pin instead unbalanced
the first level by 80 ps.

Setup after the tree showed -512 ps at the scan enable pins of every flop,
because the flow leaves ``scan_en`` free and so times its 3,900-pin net at
the functional period. Setup is now repaired in functional mode and hold
with the enable free.

The table below gives the figures at the slow corner after placement
estimates, for the registers' clock pins (mean of early and late, as the
port budgets take it).

==========================  ==============  ==============
Item                        first tree      final tree
==========================  ==============  ==============
register insertion          237 to 272 ps   200 to 225 ps
memory clock pins           295 to 312 ps   249 ps at most
setup WNS after repair      +82 ps          +83 ps
hold WNS (fast corner)      +8 ps           +8 ps
hold buffers                2,798           2,205
==========================  ==============  ==============

2 Global route
==============

At the platform's layer adjustment of 0.25 the router ran its 50 extra
passes with 455 gcells over capacity. The layers were only 25% used, and
every congested gcell lay in the pin fields within 20 um of the south-east
corner. At 0.15 it converged with no overflow in one minute.

The first repair at global route used the tree stage's hold margin of 10 ps.
Its incremental route had not finished after 15 minutes and was stopped. A
separate session showed that ten endpoints had lost hold, by 4.4 ps at most
and all on scan inputs, while about a thousand input paths sat at the 10 ps
margin.
Repair at global route now uses a margin of 2 ps, which inserted ten
buffers.

===========================  ==========
Item                         Value
===========================  ==========
overflow                     0
setup WNS (slow, func)       +52.1 ps
hold WNS (fast, func)        +2.1 ps
cells                        29,389
===========================  ==========

3 Detailed route
================

Detailed routing started from the global route above, on M2 to M6 with 64
passes allowed. The violation counts of the first passes are given below,
with the time each pass took on eight threads.

======  ==========  =======
Pass    Violations  Minutes
======  ==========  =======
0       22,038      12
1       9,176       13
2       8,622       12
3       4,633       10
4       4,252       about 8
======  ==========  =======

Shorts and end-of-line keep-out markers on M2 to M4 make up most of them.
The run was still going when this record was written, so its end, the fill,
the final timing with extracted parasitics and the stream are not covered
here.
