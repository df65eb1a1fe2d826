#!/usr/bin/env python3
# ============================================================================
# short_edge_space_cases.py : small layouts for the short-edge spacing check
# ============================================================================
#
# Writes two GDS files in a child cell placed twice, as a partition is:
#   clean.gds  every gap at least 18 nm, a wire end exactly 18 nm from a
#              pad's side among them, and two wire ends 7 nm apart joined
#              by a pin on the pin datatype; the check must pass
#   gaps.gds   three M3 gaps the flow's deck judges by no rule, each between
#              a short edge and a long one, and one M2 notch; the check
#              must fail with four gaps in each placement of the child cell,
#              and 9.0 nm the narrowest

import argparse
import os

import klayout.db as kdb

parser = argparse.ArgumentParser(description="write the short-edge spacing cases")
parser.add_argument("--outdir", required=True)
args = parser.parse_args()

M2 = (20, 0)
M3 = (30, 0)


def build(gaps):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("case_top")
    child = layout.create_cell("case_tile")
    m2 = child.shapes(layout.layer(*M2))
    m3 = child.shapes(layout.layer(*M3))
    # A pad 120 nm wide and 54 nm high, as a grid via stack's M3 landing
    m3.insert(kdb.DBox(1.000, 1.000, 1.120, 1.054))
    # A vertical wire 18 nm wide ending below the pad: its end is a short edge
    end_gap = 0.009 if gaps else 0.018
    m3.insert(kdb.DBox(1.036, 0.500, 1.054, 1.000 - end_gap))
    # A wire end beside the pad's short side, 18 nm edge against 54 nm edge
    side_gap = 0.012 if gaps else 0.020
    m3.insert(kdb.DBox(1.120 + side_gap, 1.009, 1.300, 1.027))
    # A wire end above the pad, corner to corner
    corner_gap = 0.010 if gaps else 0.025
    m3.insert(kdb.DBox(1.120 + corner_gap * 0.6, 1.054 + corner_gap * 0.8, 1.138 + corner_gap * 0.6, 1.500))
    # M2: a bar with a slot 30 nm deep cut into its lower side, whose sides
    # are short edges; the slot is 18 nm wide in the clean case
    notch = 0.014 if gaps else 0.018
    m2.insert(kdb.DPolygon([kdb.DPoint(2.0, 2.0), kdb.DPoint(2.3, 2.0), kdb.DPoint(2.3, 2.030),
                            kdb.DPoint(2.3 + notch, 2.030), kdb.DPoint(2.3 + notch, 2.0),
                            kdb.DPoint(2.6, 2.0), kdb.DPoint(2.6, 2.072), kdb.DPoint(2.0, 2.072)]))
    # Two M3 wires whose drawn ends stand 7 nm apart inside a pin drawn on
    # the pin datatype alone, as at a partition's pin: no gap in either case
    m3.insert(kdb.DBox(4.000, 3.000, 4.018, 3.492))
    m3.insert(kdb.DBox(4.000, 3.499, 4.018, 4.000))
    child.shapes(layout.layer(30, 251)).insert(kdb.DBox(4.000, 3.480, 4.018, 3.518))
    # M1 far from everything, so that every layer of the check has shapes
    child.shapes(layout.layer(19, 0)).insert(kdb.DBox(3.0, 3.0, 3.5, 3.018))
    for x in (0.0, 10.0):
        top.insert(kdb.DCellInstArray(child.cell_index(), kdb.DTrans(x, 0.0)))
    return layout


os.makedirs(args.outdir, exist_ok=True)
for name, gaps in (("clean", False), ("gaps", True)):
    path = os.path.join(args.outdir, f"{name}.gds")
    build(gaps).write(path)
    print(f"short_edge_space_cases: wrote {path}")
