=====================================================
R28 Top repair with the detoured nets' guides replaced
=====================================================

:Level: ``dmu``
:Stages: the repair on the routed database and the final stage, on a copy
         of R27's routed top (``6_route.odb``, the same SHA-256 as R24's
         route)
:Start: commit ``414b6d2`` with the guide replacement of the next commit
        switched on for the top, twelve threads, a trial outside ``make
        signoff``

1 Cause and change
==================

After the repair of R24 and R27, setup reads -459.3 ps against -48.3 ps
before it. The repair's incremental global route sends the nets that it
changes round the overflow of the centre cross, so that a wire buffer's net
runs several times its span, while the repair had counted a straight wire.
The trial measures each changed net's guide length after
``global_route -end_incremental`` and, where it exceeds twice the pins'
span plus 20 um, replaces the net's guides with its pins' box, two routing
cells wider, on M1 to M7 (``replace_detour_guides`` in
``flow/common/eco.tcl``)::

    6_2_eco: before repair, setup WNS -48.3 ps (slow), hold WNS -51.9 ps (fast)
    6_2_eco: 991 cells placed, 1939 nets to route again
    6_2_eco: 165 detoured nets given their pins' box as guide
    6_2_eco: detour net11600 guide 735.3 um, pins' span 12.4 um
    6_2_eco: detour net11134 guide 643.5 um, pins' span 76.9 um

The first attempt stopped on ``u_output_stage.entry_data[553]/SI`` as in
R27, and the second padded that cell. A first start on six threads beside
R27's sign-off runs was stopped by the kernel's out-of-memory handler.

2 Result
========

The router passes ended at 749 violations, against 95 after R27's repair::

    [INFO DRT-0199]   Number of violations = 26014.
    [INFO DRT-0199]   Number of violations = 1922.
    ...
    [INFO DRT-0199]   Number of violations = 749.
    6_final func slow: setup WNS -38.0 ps TNS -326.2 ps, hold WNS 5.9 ps TNS 0.0 ps
    6_final func fast: setup WNS 116.8 ps TNS 0.0 ps, hold WNS -2.0 ps TNS -3.0 ps
    6_final func slow: insertion 416.4 to 515.9 ps, spread 99.5 ps over 4931 registers

The table compares the two repairs on the same routed database. The slew
and capacitance counts are OpenSTA's at the slow corner on each final
database, read by hand, not the sign-off command's.

==============================  ==============  ==============
Figure                          R27             R28
==============================  ==============  ==============
Setup, slow                     -459.3 ps       -38.0 ps
Setup, fast                     -110.3 ps       +116.8 ps
Hold, fast                      -2.0 ps         -2.0 ps
Slew misses, slow               220             23
Capacitance misses, slow        7               0
Top registers' spread, slow     102.9 ps        99.5 ps
Router violations               95              749
==============================  ==============  ==============

Of the 749 violations, 735 lie in the 20 um squares at x 180 to 200 um and
y 140 to 180 um, the east arm's box and its neighbour. The replaced nets
now cross that box on M2 to M4, where the packer's second stage already
fills the tracks.

3 Findings
==========

- The detours are the cause of the setup, slew and capacitance misses after
  the repair: with direct guides the repair's result is close to its own
  estimate.
- Guides over the whole box on every layer move the cost into routing. The
  committed flow keeps the routed guides (the setting is off), so that
  ``make signoff`` still gives R27's top.
- No sign-off run was made on either trial's database.

4 Second trial: the box on M5 to M7 only
========================================

The second trial (commit ``88c6175`` with the setting switched on) gave
the 165 detoured nets their pins' box on M5 to M7 only, and M1 to M4 over
each pin's own box, two routing cells wider (``detour_span_layers``). It
ran the repair step by hand on a copy of the same routed database, with the
access pin of the first trial's stopped attempt listed from the start::

    6_2_eco: 165 detoured nets given their pins' box as guide
    [INFO DRT-0199]   Number of violations = 15676.
    ...
    [INFO DRT-0199]   Number of violations = 478.
    6_final func slow: setup WNS -40.5 ps TNS -362.3 ps, hold WNS 5.8 ps TNS 0.0 ps
    6_final func fast: setup WNS 113.9 ps TNS 0.0 ps, hold WNS -2.2 ps TNS -4.4 ps
    6_final func slow: insertion 418.3 to 516.2 ps, spread 97.9 ps over 4931 registers

Setup stayed near the first trial's (-40.5 ps), with 24 slew misses and no
capacitance miss in OpenSTA, and the router's violations fell from 749 to
478. Of them, 462 still lie in the squares at x 180 to 200 um and y 140 to
180 um and 15 just east of them, against 95 in all without the trial. The pin windows of the nets whose
pins stand in the box still load its lower layers. Keeping the repair's
new cells and their nets out of that box, or routing the detoured nets
before the rest of the changed nets, is the next attempt. The setting
stays off.
