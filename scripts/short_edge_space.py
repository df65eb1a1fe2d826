#!/usr/bin/env python3
# ============================================================================
# short_edge_space.py : minimum metal spacing at every edge, short ones too
# ============================================================================
#
# The flow's KLayout deck judges M1, M2 and M3 spacing by edge length, and
# each of its rules drops a marker that touches an edge of the length the
# rule leaves to another one. A gap between a short edge (36 nm or less) and
# a long edge is therefore judged by no rule: a wire end 10 nm from a pad's
# side passes the deck. The kit's rule S.1 of these layers is 18 nm between
# any two edges. This check measures every pair of edges of each layer, of
# any length and at any angle, on the whole die and through every cell and
# partition, and fails on each gap narrower than the layer's minimum.
#
# Run with the Python that has the klayout module ($PYTHON_EXE):
#   short_edge_space.py --gds build/dmu/6_final.gds --out build/x/gaps.tsv
# Exit status: 0 when no gap is found, 1 on a gap, 2 when the check cannot run.

import argparse
import sys

try:
    import klayout.db as kdb
except ImportError as error:
    print(f"short_edge_space: FAIL cannot import klayout.db: {error}")
    sys.exit(2)

# Layer name, GDS layer, and the kit's minimum spacing of any two edges
# (rule S.1) in um. Each layer is its drawn shapes (datatype 0) and its pin
# shapes (datatype 251) together, as the sign-off command reads them: the
# stream draws a partition's or a port's pin on the pin datatype alone, and
# the wires on either side of it end inside it.
LAYERS = {
    "M1": (19, 0.018),
    "M2": (20, 0.018),
    "M3": (30, 0.018),
}
DATATYPES = (0, 251)

# A child cell at least this large (um2) is named as the place of a gap, so
# that a gap inside a partition or macro is told from one in the top's wiring
NAMED_CELL_AREA_UM2 = 100.0


class Unreadable(Exception):
    pass


def read_layout(path, top_name):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Unreadable(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops)
            raise Unreadable(f"{path} has {len(tops)} top cells ({names}); name one with --top")
        top = tops[0]
    return layout, top


def named_children(layout, top):
    """Boxes (um) of the top's large child instances, with their cell names."""
    boxes = []
    for inst in top.each_inst():
        box = inst.dbbox()
        if box.width() * box.height() >= NAMED_CELL_AREA_UM2:
            boxes.append((box, layout.cell(inst.cell_index).name))
    return boxes


def place_of(point, boxes, top_name):
    for box, name in boxes:
        if box.contains(point):
            return name
    return top_name


def measure(layout, top, name, threads):
    gds_layer, min_um = LAYERS[name]
    indexes = [layout.find_layer(gds_layer, datatype) for datatype in DATATYPES]
    if indexes[0] is None:
        raise Unreadable(f"{name} ({gds_layer}/{DATATYPES[0]}) is not in the layout")
    store = kdb.DeepShapeStore()
    store.threads = threads
    region = kdb.Region(top.begin_shapes_rec(indexes[0]), store)
    for index in indexes[1:]:
        if index is not None:
            region += kdb.Region(top.begin_shapes_rec(index), store)
    if region.is_empty():
        raise Unreadable(f"{name} ({gds_layer}/{DATATYPES[0]}) has no shapes under {top.name}")
    limit = int(round(min_um / layout.dbu))
    # Euclidean distance between any two edges, of one polygon (a notch) or of
    # two, with no filter on edge length or projection
    pairs = region.space_check(limit, False, kdb.Metrics.Euclidian)
    pairs.flatten()
    found = []
    for pair in pairs.each():
        box = pair.bbox()
        found.append({
            "box": box,
            "gap_nm": pair.distance() * layout.dbu * 1000.0,
            "edge1_nm": pair.first.length() * layout.dbu * 1000.0,
            "edge2_nm": pair.second.length() * layout.dbu * 1000.0,
        })
    return min_um, places(found, layout.dbu, name)


def places(found, dbu, name):
    """One gap per place: edge pairs whose boxes touch are one gap (the two
    pairs of a corner-to-corner gap, say), reported by the narrowest."""
    parent = list(range(len(found)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    grid = {}
    cell = int(round(1.0 / dbu))
    for index, item in enumerate(found):
        box = item["box"]
        for gx in range(box.left // cell, box.right // cell + 1):
            for gy in range(box.bottom // cell, box.top // cell + 1):
                for other in grid.setdefault((gx, gy), []):
                    if found[other]["box"].touches(box):
                        parent[root(other)] = root(index)
                grid[(gx, gy)].append(index)
    groups = {}
    for index in range(len(found)):
        groups.setdefault(root(index), []).append(found[index])
    gaps = []
    for members in groups.values():
        box = kdb.Box()
        for member in members:
            box += member["box"]
        narrowest = min(members, key=lambda member: member["gap_nm"])
        gaps.append({
            "layer": name,
            "x": box.center().x * dbu,
            "y": box.center().y * dbu,
            "gap_nm": narrowest["gap_nm"],
            "edge1_nm": narrowest["edge1_nm"],
            "edge2_nm": narrowest["edge2_nm"],
            "pairs": len(members),
        })
    return gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS file to measure")
    parser.add_argument("--top", default="", help="top cell, when the file has several")
    parser.add_argument("--layers", default=",".join(LAYERS), help="comma-separated layer names")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default="", help="TSV file of every gap")
    parser.add_argument("--show", type=int, default=20, help="gaps printed per layer")
    args = parser.parse_args()

    names = [name.strip() for name in args.layers.split(",") if name.strip()]
    unknown = [name for name in names if name not in LAYERS]
    if not names or unknown:
        print(f"short_edge_space: FAIL unknown layers {unknown or names}")
        return 2

    try:
        layout, top = read_layout(args.gds, args.top)
        boxes = named_children(layout, top)
        results = {name: measure(layout, top, name, args.threads) for name in names}
    except Unreadable as error:
        print(f"short_edge_space: FAIL {error}")
        return 2

    print(f"short_edge_space: reads {args.gds}, top cell {top.name}, dbu {layout.dbu} um")
    rows = []
    failed = False
    for name in names:
        min_um, gaps = results[name]
        for gap in gaps:
            gap["in"] = place_of(kdb.DPoint(gap["x"], gap["y"]), boxes, top.name)
        gaps.sort(key=lambda gap: (gap["gap_nm"], gap["x"], gap["y"]))
        rows.extend(gaps)
        if not gaps:
            print(f"short_edge_space: PASS {name}: no gap under {min_um * 1000:.0f} nm")
            continue
        failed = True
        counts = {}
        for gap in gaps:
            counts[gap["in"]] = counts.get(gap["in"], 0) + 1
        where = ", ".join(f"{count} in {cell}" for cell, count in sorted(counts.items()))
        print(f"short_edge_space: FAIL {name}: {len(gaps)} gap{'' if len(gaps) == 1 else 's'} under {min_um * 1000:.0f} nm "
              f"({where}), narrowest {gaps[0]['gap_nm']:.1f} nm")
        for gap in gaps[:args.show]:
            print(f"short_edge_space:   {name} {gap['gap_nm']:5.1f} nm at ({gap['x']:.3f}, {gap['y']:.3f}) um "
                  f"in {gap['in']}, facing {gap['edge1_nm']:.0f} and {gap['edge2_nm']:.0f} nm of edge")
        if len(gaps) > args.show:
            print(f"short_edge_space:   and {len(gaps) - args.show} more")

    if args.out:
        with open(args.out, "w") as stream:
            stream.write("layer\tx_um\ty_um\tgap_nm\tfacing1_nm\tfacing2_nm\tedge_pairs\tin\n")
            for gap in rows:
                stream.write(f"{gap['layer']}\t{gap['x']:.4f}\t{gap['y']:.4f}\t{gap['gap_nm']:.1f}\t"
                             f"{gap['edge1_nm']:.1f}\t{gap['edge2_nm']:.1f}\t{gap['pairs']}\t{gap['in']}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
