===========================================================
R31 Top repair in two rounds, and the tiles' views for hold
===========================================================

:Level: ``dmu``, revision A0
:Stages: the repair on the routed database, the final database and the
         routed timing, on copies of R30's build; the flat timing and a
         sign-off run on trial R31a
:Start: trials beside and after R30, on commit ``dd0bb16`` with the
        repair's rounds of ``flow/common/eco_run.sh`` applied; R31a on six
        threads, R31b on four and then eight threads

1 Cause
=======

After R30's repair (R29's to the last digit), the top's worst setup path
ran through the repair's wire buffer ``wire11190``, whose net the
incremental global route had taken round the centre cross's overflow: it
drove 78.4 fF where the repair had counted a straight wire. The slew and
capacitance misses lay on such nets too. The repair cannot see these
wires, since it runs before they are routed, but a second repair on the
routed and extracted result can.

The flat hold miss has a second cause, measured in R30: the tile's fast
view gives ``head_value[50]`` 199.1 ps from ``clk``, near the late path's
delay, while the tile's early path is 180.5 ps. With the top's 5% early
derate the view's arc stands at 189.2 ps, so the top reads such paths about
9 ps more optimistic than flat.

2 Trials
========

R31a: a second round on R30's repaired top. The repair's stage became
rounds (``flow/common/eco_run.sh``): each round extracts the parasitics of
the database it starts from in a session of its own and repairs on them,
the first from ``6_route`` and the last writing ``6_2_eco``. R30's
``6_2_eco`` served as the first round's result, and the second round ran
on six threads::

    6_2_eco: round 2 on 6_2_eco_r1, before repair, setup WNS -106.9 ps (slow), hold WNS -4.2 ps (fast)
    6_2_eco: before repair, 102 slew and 1 capacitance violations
    6_2_eco: 147 cells placed, 283 nets to route again
    [INFO DRT-0199]   Number of violations = 81.
    6_final func slow: setup WNS -22.4 ps TNS -70.6 ps, hold WNS 5.4 ps TNS 0.0 ps
    6_final func fast: setup WNS 78.5 ps TNS 0.0 ps, hold WNS 2.6 ps TNS 0.0 ps
    6_final func slow: insertion 417.7 to 462.2 ps, spread 44.4 ps over 4931 registers

The router's passes over the whole die took the east arm's violations from
R30's 125 to 81. The worst setup path is the same one, now through the
second round's own wire buffer ``wire11334`` (BUFx2), which drives 66.4 fF
at 329.6 ps of slew: the second round's incremental route detoured its net
as the first round's had. The flat timing of R31a::

    flat-timing: func slow setup WNS -22.4 ps TNS -62.7 ps, hold WNS -11.4 ps TNS -16.7 ps
    flat-timing: clk insertion 400.2 to 462.2 ps, skew 62.0 ps over 20587 sinks
    flat-timing: ctl_clk insertion 412.8 to 422.4 ps, skew 9.6 ps over 114 sinks
    flat-timing: func fast setup WNS 96.4 ps TNS 0.0 ps, hold WNS -7.8 ps TNS -410.5 ps

Flat hold at the fast corner went from -15.6 to -7.8 ps. The slow corner's
-11.4 ps is the input ``s_codes_tlast`` into ``u_input.lane_last`` (R29:
-10.5 ps), whose port budget counts from the registers' mean arrival.

R31b: the views' arcs derated early by 0.90 in place of 0.95, for hold, in
the repair's sessions only (a procedure of the repair, not the sign-off
constraints), with two rounds, from R30's routed database. Its first round
was stopped by the kernel's out-of-memory killer once while four sign-off
runs shared the machine, then twice on pins without an access point, the
scan inputs of two head-buffer registers (``gen_lane[0]...entry_value[154]``
and ``gen_lane[1]...entry_value[111]``) beside new hold buffers. With both
cells padded, the first round completed::

    6_2_eco: round 1 on 6_route, before repair, setup WNS -32.4 ps (slow), hold WNS -16.1 ps (fast)
    6_2_eco: 546 cells placed, 1084 nets to route again
    [INFO DRT-0199]   Number of violations = 69.
    6_2_eco: round 2 on 6_2_eco_r1, before repair, setup WNS -301.4 ps (slow), hold WNS -2.5 ps (fast)
    6_2_eco: before repair, 233 slew and 2 capacitance violations
    6_2_eco: 261 cells placed, 528 nets to route again

With the derate the first round placed 546 cells against R30's 376, and
its 1,084 rerouted nets took setup to -301.4 ps and the slew misses to
233, the same detours on more nets.

Its second round stopped on ``return_value[233]/SE`` without an access
point (the pin that stopped R30's first attempt too), and the trial was
then stopped: its first round had already missed setup by 301.4 ps, far
behind R31a, so the derate is not committed.

3 Sign-off run on R31a
======================

The sign-off command ran on R31a's top with the tile of R30, without
``--record``, in a folder of its own::

    fail setup/func/SS: -0.022389 ns (at least 0), u_packer.gen_area_stage[0].shifted[196]/QN to row_data[460]/D; 4 of 13185 endpoints miss
    fail slew/func/SS: 67 pins over; worst _35794_/A 0.6456 ns (at most 0.32)
    fail shorts: 18 shorts: VDD to net7191, _17395_ to net7296, ...
    fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (185.51, 157.15) in dmu, ...
    fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (185.37, 155.80) in dmu, ...
    fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (186.08, 159.56) in dmu, ...
    SIGNOFF FAIL dmu (not signed off): 24 passed; failed: record; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Compared with R30:

==========================================  ==========  ===========
Item                                        R30         R31a
==========================================  ==========  ===========
setup, slow                                 -106.9 ps   -22.4 ps
endpoints missing setup, slow               17          4
``scan_out[19]`` port budget, functional    -8.4 ps     met
``m_rows_tready``, slow                     -77.4 ps    -20.2 ps
``m_rows_tready``, typical                  -3.0 ps     met
hold, fast                                  -4.2 ps     met
slew misses, slow                           102         67
capacitance misses                          1           0
router violations                           125         81
DRC markers                                 10          8
LVS shorts                                  20          18
flat hold, fast                             -15.6 ps    -7.8 ps
flat clk skew                               66.6 ps     62.0 ps
==========================================  ==========  ===========

The record check fails since the figures differ from those committed in
``runs/signoff.csv``, which hold R30's; every other miss is on the pending
list. The router's violations lie at x 184 to 187 um and y 153 to 160 um,
in the east arm's box, but for one short on M6 at x 169.5 um, y 156.1 um;
the DRC markers lie in the same box. Where the LVS shorts lie was not
read. The second round is committed
(``set eco_rounds 2`` in ``flow/dmu/settings_eco.tcl``); the tile keeps one
round. A ``make signoff`` of the committed flow runs both rounds at twelve
threads, where R31a's second round ran at six, so its figures may differ in
detail; it has not been run.

4 A third round
===============

R31c ran a third round on R31a's result, on six threads, after the
change was committed. Its repair found almost nothing to do on the
extracted wires, but its detailed route reran over the whole die::

    6_2_eco: round 3 on 6_2_eco_r2, before repair, setup WNS -22.4 ps (slow), hold WNS 2.6 ps (fast)
    6_2_eco: before repair, 67 slew and 0 capacitance violations
    6_2_eco: 5 cells placed, 14 nets to route again
    [INFO DRT-0199]   Number of violations = 87.
    6_final func slow: setup WNS -27.0 ps TNS -50.5 ps, hold WNS 5.4 ps TNS 0.0 ps
    6_final func fast: setup WNS 76.0 ps TNS 0.0 ps, hold WNS 3.3 ps TNS 0.0 ps

Setup came out 4.6 ps worse and the router left 6 more violations than
R31a, so the top keeps two rounds. No sign-off run was made on R31c.

5 Checks of the change
======================

``flow/common/eco_run.sh`` was run on a settings file with the line
``set eco_rounds two`` and on one with ``set eco_rounds 0``, and stopped
with an error on each before starting a session.
