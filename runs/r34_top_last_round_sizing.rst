=====================================================
R34 Top repair whose last round only resizes (trial)
=====================================================

:Level: ``dmu``, revision A0
:Stages: the second repair round, the final database and the routed
         timing, on a copy of R33's first round (``6_2_eco_r1`` and its
         SPEF)
:Start: commit ``cee1b9d`` with the change below applied in a separate
        worktree, eight threads, outside ``make signoff``; the change is
        committed switched off, and ``set last_round_sizing 1`` in
        ``flow/dmu/settings_eco.tcl`` repeats the trial

1 Cause and change
==================

In R33 the worst setup path runs through two wire buffers in series,
``wire11146`` of the first round (BUFx2 driving 29.1 fF at 146.8 ps of
slew) and ``wire11407``, which the second round's slew repair put after it
instead of resizing it; the second round's incremental route then detoured
the new net as well, and no later round saw it. The trial gives the last
of several rounds only resizing, pin swaps and threshold swaps: no slew
repair, and setup repair with ``-skip_buffering -skip_gate_cloning``
(``last_round_sizing`` in the level's repair settings). A first start
beside R33's B1 sign-off runs was ended by the kernel's out-of-memory
handler and started again after them.

2 Result
========

::

    6_2_eco: round 2 on 6_2_eco_r1, before repair, setup WNS -217.4 ps (slow), hold WNS 2.4 ps (fast)
    6_2_eco: before repair, 80 slew and 0 capacitance violations
    6_2_eco: round 2 resizes only
    6_2_eco: 13 cells placed, 35 nets to route again
    [INFO DRT-0199]   Number of violations = 12.
    6_final func slow: setup WNS -70.7 ps TNS -509.2 ps, hold WNS 5.7 ps TNS 0.0 ps
    6_final func fast: setup WNS 74.7 ps TNS 0.0 ps, hold WNS 3.0 ps TNS 0.0 ps

The flow's own routed timing (OpenSTA on the final database, not the
sign-off command) against R33's second round:

==============================  ==============  ==============
Figure                          R33             R34 trial
==============================  ==============  ==============
Cells placed in round 2         53              13
Nets routed again in round 2    109             35
Router violations               62              12
Setup, slow                     -81.6 ps        -70.7 ps
Setup TNS, slow                 -658.9 ps       -509.2 ps
Hold, fast                      +2.4 ps         +3.0 ps
Slew misses, slow               32              72
Capacitance misses              0               0
==============================  ==============  ==============

Ten of the twelve violations lie in one spot of 0.5 um by 1.5 um at
x 185.3 to 185.6 um and y 155.2 to 156.7 um, among the packer's
second-stage gates; one is the M2 spacing at ``u_tile1``'s corner
(x 300.3 um, y 297.3 um) that R33 has too, and one an M2 short at
x 172.6 um. The worst setup path is now the tiles' ``head_valid`` path into
``u_packer.reserved``. The slew misses that the second round no longer
repairs, up to 597 ps at ``_33621_/B``, are those that the first round's
detours left.

3 Findings
==========

- A round that adds no buffer reroutes a few nets only, and the router's
  passes then leave the east arm's box nearly clean: its detailed route is
  where R33's second round had brought violations back.
- The slew misses need buffers or larger drivers on the detoured nets;
  without the slew repair they stay. The trade is not settled, so the
  setting is not committed and ``make signoff`` keeps R33's rounds.
- The spot of ten violations lies under one of the grid's M5 strap pairs,
  VSS at x 185.31 to 185.43 um and VDD at x 185.50 to 185.62 um, which
  runs from y 151.2 to 160.9 um across the east arm and drops a via stack
  from M2 to M5 on every row, with an M7 VSS strap at x 185.79 to
  185.95 um beside it (read from the trial's database). Seventeen cells of
  the packer's second stage, OA211x2 and AO21x1 among them, stand under
  it in 1.4 um by 2.4 um. R33's router violations, DRC markers and shorts
  lie at the same x. Keeping that strap's via stacks or the cells out of
  the box is the next attempt on the routing miss.
- No sign-off run, DRC or LVS was made on the trial's database.
