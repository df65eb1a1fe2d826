=====================================================================
R33 The top's clock balanced against the tiles' mean insertion
=====================================================================

:Level: ``dmu``, revision A0, on the tile of R30
:Stages: clock arrivals of R30's top after the tree and after routing,
         and of R30's final tile; then the top from its floorplan
:Start: commit ``04c37c9`` (R32's fast view) for the measurements; the run
        on the commit that adds the tile's mean insertion

1 Cause
=======

The flat timing's two hold misses, from the tiles' outputs into the top's
head buffers (fast) and from ``s_codes_tlast`` into ``u_input.lane_last``
(slow), both start on a tile register and end on a top register clocked
later. R30's flat timing at the slow corner counts the input's budget from
``u_tile3/u_lane.u_reorder_buffer.slot_value[415]/CLK`` at 395.1 ps, while
``u_input.lane_last`` is clocked at 468.5 ps.

The clock arrivals of R30's top, slow corner, mean of each register's early
and late arrival, in one session each:

=========================  ==================  ==================
Sinks                      after the tree      after routing
=========================  ==================  ==================
top registers (4,931)      417.7 ps            442.5 ps
tile clock pins            182.6 ps            198.5 ps
=========================  ==================  ==================

The tile's views give its clock tree paths as 195.6 ps (earliest register)
and 258.2 ps (latest) at the slow corner. The tree's balance took the
tiles' registers at the midpoint, 226.9 ps after the pin, so at 409.3 ps,
and left them 7.4 ps early, under half a delay buffer. A session on R30's
final tile gives the mean over its 3,912 registers, nominal as the views
are::

    slow     mean 216.4 ps, median 218.1 ps, 195.6 to 258.2 ps
    fast     mean 133.3 ps, median 133.8 ps, 119.6 to 168.0 ps

The midpoint lies 10.5 ps after the mean at both corners. After routing,
the tiles' registers sit at 198.5 plus 216.4, 414.9 ps, and the top's at
442.5 ps: 10.5 ps from the midpoint, 7.4 ps left by the balance and 9.7 ps
that the routed wires added to the top's tree more than to the tiles' pins.

2 Change
========

The views' session writes the level's mean insertion beside each model
(``flow/common/abstract.tcl``), and the top's tree balances the tiles'
group by it (``flow/dmu/cts.tcl``). Against the top's 417.7 ps the tiles'
group then reads 399.0 ps, 18.7 ps early, and takes one delay buffer.

In R30's routed top the worst setup path from a tile is ``u_tile3``'s
``scan_out[4]`` to the port ``scan_out[19]``, -8.4 ps in the functional
mode; a later tile clock costs such paths as much as it gives the hold
paths. The worst hold paths from the tiles read -11.2 ps at the fast
corner with R32's view, and 38.2 ps at the slow corner.

3 Run
=====

``make signoff`` of commit ``5819bc3``, started at 03:19 in a clone with a
clean tree whose build folder held the tile's stages of the earlier runs,
on the machine's own HOME. The tile's stages were taken from the folder,
its views written afresh, and the top built from its floorplan (1 h 47 min
on twelve threads). The tree step::

    CTS: clk         mean arrival 415.5 ps, +0.0 ps from the target, 0 delay buffers
    CTS: tiles       mean arrival 423.4 ps, +7.8 ps from the target, 1 delay buffers

Global route ended at 1,615 overflow (R30: 1,394), and its worst path was
the reset net from ``core_reset_n`` to the east arm, detoured round the
centre cross (87.2 fF on one wire, setup -639.3 ps at the slow corner).
The detailed route ended at 93 violations after seven passes (R30: 186).
The repair in two rounds::

    6_2_eco: round 1 on 6_route, before repair, setup WNS -483.7 ps (slow), hold WNS -20.4 ps (fast)
    6_2_eco: before repair, 278 slew and 0 capacitance violations
    6_2_eco: 467 cells placed, 933 nets to route again
    [INFO DRT-0199]   Number of violations = 73.
    6_2_eco: round 2 on 6_2_eco_r1, before repair, setup WNS -217.4 ps (slow), hold WNS 2.4 ps (fast)
    6_2_eco: before repair, 80 slew and 0 capacitance violations
    6_2_eco: 53 cells placed, 109 nets to route again
    [INFO DRT-0199]   Number of violations = 62.
    6_final func slow: setup WNS -81.6 ps TNS -658.9 ps, hold WNS 5.7 ps TNS 0.0 ps
    6_final func fast: setup WNS 68.3 ps TNS 0.0 ps, hold WNS 2.4 ps TNS 0.0 ps
    6_final func slow: insertion 441.9 to 478.8 ps, spread 37.0 ps over 4931 registers

Neither round stopped on a pin without an access point. After routing,
the top's registers sit at 461.2 ps and the tiles' clock pins at 243.7 ps
at the slow corner, so the tiles' registers at 460.1 ps: the means agree
within 1.1 ps (R30: 27.6 ps apart). The delay buffer added about 38 ps
once routed, where the tree step had counted 24 ps.

4 Figures
=========

The sign-off command on the A0 top, and the flat timing, against R30:

==================================  ==================  ==================
Figure                              R30                 R33
==================================  ==================  ==================
Setup, slow                         -106.9 ps (17)      -79.6 ps (17)
Hold, all corners                   -4.2 ps (73)        met
Slew misses, slow                   102                 32
Capacitance misses                  1                   0
Router violations                   125                 64
DRC markers                         10                  7
LVS shorts                          20                  14
Flat setup, slow                    -106.9 ps           -76.5 ps
Flat hold, fast                     -15.6 ps            -0.9 ps
Flat hold, slow                     -10.5 ps            +5.7 ps
Flat clk skew                       66.6 ps             61.9 ps
==================================  ==================  ==================

The sign-off command's setup misses are ``scan_out[25]`` in the functional
mode (-79.6 ps, 2 endpoints), from ``u_output_stage.entry_data[875]``
through the first round's wire buffer ``wire11146`` (BUFx2, 29.1 fF,
146.8 ps of slew) and the second round's ``wire11407``, and 15 endpoints
from ``u_tile3/head_valid`` into ``u_packer.reserved`` (-73.0 ps). The
second kind runs from the tile output, after the crossing, straight into
the packer's pop decision before a register; the balance accounts for
about 27 ps of it, since the tiles' registers now launch that much later
against the top's than in R30. The typical corner and every
hold check pass, as do the port budgets of ``scan_out[19]`` and
``m_rows_tready``.

The one flat hold miss, -0.9 ps (TNS -1.4 ps), runs from
``u_tile3/head_value_reg[34]`` into ``gen_lane[3].u_head_buffer``, whose
south-east clock tap is among the latest. The router's violations, DRC
markers and shorts lie in the east arm's box as before, with one router
violation and one DRC marker (V6 spacing) on net ``_10576_`` at x 204.8 um,
y 154.5 um beside the grid's vias.

The B1 top, built on this A0 top at twelve threads, passes its XOR (13
metal and via layers) and is SIGNOFF OPEN on A0's setup and slew, with 9
router violations, 6 DRC markers and 3 LVS shorts after its change's
detailed route over the whole die. It misses hold by 8.4 ps at the fast
corner from ``u_control.write_word[0]`` (``ctl_clk``) through change 2's
spare gates and inverter pair into its flop ``spare_8_sdfhx1_21``: the
top's core registers are clocked about 19 ps later than in R30, and that
flop with them.

Of the 26 steps, 23 passed, in 3 hours and 35 minutes; the flat timing
and the release runs of both top revisions failed on the open items, as
in R30. The tile gave SIGNOFF PASS at A0 and B1, with ``--release`` too,
with R30's figures. ``runs/signoff.csv`` took the new figures of both top
revisions. The hand-off views were written.

5 Findings
==========

- The flat timing's hold misses came from the views and the balance, not
  from the top's repair: with both corrected, flat hold at the slow corner
  passes and at the fast corner misses by 0.9 ps on one path.
- The balance moves setup margin from the tiles' outputs into the top to
  the top's outputs into the tiles. The ``head_valid`` paths into the
  packer now miss by 73.0 ps; R30's figure for them was not read.
- The repair's detours stay the main setup and slew cause, and the east
  arm's box the routing cause.
