import os
import re
import sys
import collections
import klayout.db as db

# Two cells side by side in a row can leave npc shapes closer than the
# rule's 0.27 um. Of each such pair, the cell with fewer placements in the
# netlist gets one site of padding on that side.

SPACE = 0.27
LIBRARY = "sky130_fd_sc_hd__"


def edge_shapes(layout, cell, npc, boundary):
    box = db.Region(cell.begin_shapes_rec(boundary)).bbox()
    shapes = db.Region(cell.begin_shapes_rec(npc)).merged()
    reach = int(round(SPACE / layout.dbu))
    # shapes near each side, moved so the cell's left edge is at x = 0
    left = shapes & db.Region(db.Box(box.left, box.bottom - reach, box.left + reach, box.top + reach))
    right = shapes & db.Region(db.Box(box.right - reach, box.bottom - reach, box.right, box.top + reach))
    shift = db.Trans(-box.left, -box.bottom)
    return box.width(), box.height(), left.transformed(shift), right.transformed(shift)


def main():
    gds, netlist, out = sys.argv[1:4]
    layout = db.Layout()
    layout.read(gds)
    npc = layout.layer(95, 20)
    boundary = layout.layer(236, 0)
    counts = collections.Counter(re.findall(rf"\b{LIBRARY}(\w+)\s", open(netlist).read()))
    cells = {}
    for cell in layout.each_cell():
        name = cell.name
        if not name.startswith(LIBRARY):
            continue
        width, height, left, right = edge_shapes(layout, cell, npc, boundary)
        if not left.is_empty() or not right.is_empty():
            cells[name[len(LIBRARY):]] = (width, height, left, right)
    limit = int(round(SPACE / layout.dbu))
    bad = set()
    for a, (width_a, height, _, right_a) in cells.items():
        if right_a.is_empty():
            continue
        for b, (_, _, left_b, _) in cells.items():
            if left_b.is_empty():
                continue
            # both rows orientations: as drawn and flipped about the row's axis
            for flip in (db.Trans(0, False, 0, 0), db.Trans(2, True, 0, height)):
                pair = (right_a.transformed(flip) + left_b.transformed(db.Trans(width_a, 0)).transformed(flip)).merged()
                if not pair.space_check(limit, False, db.Metrics.Euclidian).is_empty():
                    bad.add((a, b))
    pad_right = set()
    pad_left = set()
    for a, b in sorted(bad):
        if a in pad_right or b in pad_left:
            continue
        if counts[a] <= counts[b]:
            pad_right.add(a)
        else:
            pad_left.add(b)
    with open(out, "w") as handle:
        handle.write("# written by flow/npc_pairs.py from the library GDS and the synthesized netlist\n")
        handle.write(f"# {len(bad)} abutting pairs break npc.2: {' '.join(f'{a}|{b}' for a, b in sorted(bad))}\n")
        for master in sorted(pad_right | pad_left):
            left = 1 if master in pad_left else 0
            right = 1 if master in pad_right else 0
            handle.write(f"set_placement_padding -masters {LIBRARY}{master} -left {left} -right {right}\n")
    print(f"npc pairs: {len(bad)} abutting pairs, padding on {len(pad_right)} right and {len(pad_left)} left sides")


main()
