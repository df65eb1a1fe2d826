=====================================================================
R36 make signoff with revision B1 timed flat; B1 rows keyed by item
=====================================================================

:Level: ``dmu_tile`` and ``dmu``, revisions A0 and B1
:Stages: ``make signoff`` on the build of R35, whose stages it reused
         unchanged; the A0 top's two runs again on their own; the B1
         top's plain run again on its new rows
:Start: commit ``d0e5fe1``, whose stage inputs are those of R35; the
        rows of the commit that lands this record

1 Why
=====

R35 left the B1 top without a sign-off run on its own figures, and
``make flat-timing-b1`` had never run on a B1 build. The B1 rows kept
R33's figures, and the B1 routing row was keyed by the whole check. This
run times B1 flat and signs off both top revisions again.

2 Run
=====

``make signoff`` ran in a clone at ``d0e5fe1`` with the build folder of
R35 under ``/var/cache``, from 02:24 to 04:41. Every layout stage's inputs
were unchanged, so the tile's and the top's layout steps took 172 and 224
seconds (views and abstracts written again, equal in content), and the
B1 databases of both levels were reused: the B1 top's build had
finished at 01:37, after R35's record was written. The steps::

    PASS tile-layout, top-synth, top-layout, tile-signoff, tile-floorplan,
         tile-scan, tile-xor, tile-b1-signoff, tile-b1-scan, tile-release,
         tile-b1-release, top-floorplan, design-targets, top-xor,
         top-b1-synth, reset-x, reset-x-b1, top-scan, top-b1-scan, handoff
    FAIL top-signoff (450 s), top-release (788 s)   killed, out of memory
    FAIL top-b1-signoff    hold/shift/FF not in the pending list
    FAIL top-b1-release    the open items, as a release run must
    FAIL flat-timing, flat-timing-b1                 the misses below
    FAIL ir-sum            the A0 top's report was missing

The script started the top's four sign-off runs side by side, beside the
two flat-timing steps (three sessions each), the hand-off and both scan
shifts of the top. Memory ran out (47 GB) and the kernel killed the A0
top's plain and release runs, after their structure and rtl checks
respectively. From this record on, ``scripts/signoff.sh`` runs each
revision's plain and release runs one after the other, and the two
revisions side by side; the script as changed has not yet run whole.

The A0 top's plain run (``--record``) and then its release run were run
again by the script's own commands, each in its own folder, once the
memory was free; the B1 top's plain run was run again on the rows keyed
from its first report; the IR sum was run again on both top reports.

The A0 top's plain run read SIGNOFF OPEN on the rows of R35, with every
failing item's figure equal to R35's and no row stale::

    SIGNOFF OPEN dmu (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its coverage (98.9% of 696 lines, 96.5% of 286 branches) and mutants (30
of 30, 18 of 20) are R35's, and ``runs/signoff.csv`` came out unchanged
from all the plain runs. The IR sum passes (0.872% on VDD, 1.00% on VSS).
The A0 top's release run then failed on the same five checks, as a
release run must, with its record check passed against the figures just
written::

    SIGNOFF FAIL dmu (not signed off): 25 passed; failed: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The top's port slack by interface was read from the sign-off timing's
endpoint table (``timing/func/SS/sta.tsv`` and ``func/FF``): each
interface's worst over its output ports and over the registers whose worst
path starts at one of its input ports. At A0, setup at the slow corner and
hold at the fast corner:

==============  ============  ===========
Interface       Setup         Hold
==============  ============  ===========
codes           +25.3 ps      +6.6 ps
load            +49.9 ps      +10.5 ps
rows            -56.7 ps      +30.6 ps
AXI4-Lite       +421.6 ps     +8.7 ps
core scan       -79.6 ps      +6.3 ps
control scan    +1,126.1 ps   +127.2 ps
==============  ============  ===========

The rows miss is the second endpoint of ``output_setup/func/SS``:
``m_rows_tvalid`` from the core reset register ``core_reset_n``, which
stands near the die's centre (x 158 um, y 199 um). Its buffer
``place5932`` (BUFx10) drives one net of 54.9 fF to five loads, the
farthest the valid's masking gate ``_31018_`` (OA211x2) at x 262 um,
y 157 um beside the east edge; the net and that gate take 278 ps in the
flat timing. Locations were read from the A0 top's final database. B1 is within 0.3 ps of these figures except
AXI4-Lite setup (+401.4 ps).

3 Revision B1 flat
==================

``make flat-timing-b1`` ran once by hand in a folder of its own while
the tile's steps ran, and then as the script's step, with the same
figures. It read the B1 netlists and parasitics of both levels
(150,325 leaf instances, every SPEF name found, no loaded driver without
parasitics), one mode at one corner a session::

    flat-timing: func slow setup WNS -77.1 ps TNS -540.4 ps, hold WNS 5.7 ps TNS 0.0 ps
    flat-timing: clk insertion 441.9 to 503.8 ps, skew 61.9 ps over 20587 sinks
    flat-timing: ctl_clk insertion 409.1 to 419.2 ps, skew 10.1 ps over 114 sinks
    flat-timing: func fast setup WNS 61.2 ps TNS 0.0 ps, hold WNS -8.4 ps TNS -9.8 ps
    flat-timing: shift slow setup WNS 8515.4 ps TNS 0.0 ps, hold WNS 5.7 ps TNS 0.0 ps
    flat-timing: shift fast setup WNS 8761.2 ps TNS 0.0 ps, hold WNS -8.4 ps TNS -9.8 ps

Against A0 in the same run:

==============================  ===================  ===================
Figure                          A0                   B1
==============================  ===================  ===================
Setup, func slow                -76.5 ps (-541.0)    -77.1 ps (-540.4)
Hold, fast, both modes          -0.9 ps (-1.4)       -8.4 ps (-9.8)
Hold, slow, both modes          +5.7 ps              +5.7 ps
clk insertion                   441.9 to 503.7 ps    441.9 to 503.8 ps
clk skew                        61.9 ps              61.9 ps
ctl_clk insertion               408.9 to 418.6 ps    409.1 to 419.2 ps
==============================  ===================  ===================

B1's worst hold path is the B1 top's own miss: from
``u_control.write_word[0]`` (ctl_clk) through change 2's spare gates
and inverter pair into ``spare_8_sdfhx1_21``, clocked from the north
arm's tap at 321.9 ps against the control clock's 229.1 ps at the
source flop. The other three endpoints are A0's head_value paths (-0.9,
-0.4 and -0.1 ps). Setup is on A0's paths: ``scan_out[25]`` through the
repair's detoured wire buffers, the tiles' head_valid into
``u_packer.reserved`` and ``core_reset_n`` to ``m_rows_tvalid``; B1's
change route reruns over the whole die, which moves the worst by 0.6 ps.

4 Revision B1 top
=================

The B1 top's first plain run read SIGNOFF FAIL: its slack check failed on
``hold/shift/FF``, -8.4 ps on the path of ``hold/func/FF``, which the
whole-check row of R33 had hidden and the R35 rows did not list. Its
failing items, from its report::

    routing: rules/Short/M2 (2), rules/Short/M4 (2), rules/Lef58EolKeepOut/M4 (1),
             rules/Metal_Spacing/M2 (1), /M3 (1), /M4 (2), shorts (4)
    drc:     rule/M4.AUX.3 (2), rule/M4.S.1 (4)
    lvs:     shorts (3)
    slack:   setup/func/SS -73.0 ps (15), output_setup/func/SS -79.3 ps (2),
             hold/func/FF -8.4 ps (1), hold/shift/FF -8.4 ps (1)
    electrical: slew/func/SS, slew/shift/SS (34), slew/func/TT, slew/shift/TT (14),
                slew/func/FF, slew/shift/FF (9)

Every figure equals R33's. The B1 rows of ``signoff/pending`` were keyed
from this report, one row for each item. On them, the B1 top's plain
run (``--record``) was run again and read SIGNOFF OPEN, with no item
unlisted and no row stale::

    SIGNOFF OPEN dmu_b1 (not signed off): 25 passed; open: routing, drc, lvs, slack, electrical; not applicable: antenna, rebuilt, faults, record

The B1 top's release run of ``make signoff`` failed on these same items,
as a release run must.

5 Findings
==========

- B1 timed flat misses hold by 8.4 ps at the fast corner in both modes,
  on the B1 top's own miss into change 2's flop, and setup by 77.1 ps,
  0.6 ps worse than A0; insertion and skew are A0's within 0.6 ps.
- The B1 top misses hold in the shift mode as in the functional one; the
  whole-check row had hidden this.
- The output setup item's second endpoint is ``m_rows_tvalid`` (-56.7 ps
  at A0, -56.5 ps at B1), which no row or document had named.
- Four top sign-off runs side by side with the flat timing, the hand-off
  and the scan shifts need more than the machine's 47 GB.
- The hand-off's fast Liberty view of the tile carries fast delays
  (``head_valid`` clock-to-output 193.5 ps against 347.8 ps in the slow
  view, at the smallest load), as each view is written in a session of
  its own.
