#!/usr/bin/env python3
"""Compare two merged GDS files layer by layer: which masks an ECO changes.

Each cell below the top is compared by its own shapes and instances; the top cell's instances
are compared as placements, and its own shapes layer by layer as polygons (XOR). Exits 1 when a
cell below the top differs or a placement changed, since a metal-only change keeps both."""
import argparse
import hashlib
import re
import sys

import klayout.db as db


def layer_names(path):
    """GDS layer/datatype to a name, from the kit's KLayout layer properties."""
    names = {}
    if path:
        text = open(path).read()
        for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
            name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)</name>", entry)
            source = re.search(r"<source>(\d+)/(\d+)@", entry)
            if name and source:
                names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1).strip())
    return names


def cell_digest(layout, cell):
    digest = hashlib.sha256()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(f"{info.layer}/{info.datatype}:".encode())
            digest.update("\n".join(shapes).encode())
    for instance in sorted(f"{layout.cell(inst.cell_index).name} {inst.trans} {inst.array if inst.is_regular_array() else ''}"
                           for inst in cell.each_inst()):
        digest.update(instance.encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", help="the kit's KLayout layer properties (.lyp), for names")
    parser.add_argument("--rst", help="write the table of changed layers in reStructuredText")
    parser.add_argument("--run", default="", help="the run that the table comes from")
    args = parser.parse_args()

    before, after = db.Layout(), db.Layout()
    before.read(args.before)
    after.read(args.after)
    top_before, top_after = before.top_cell(), after.top_cell()
    faults = []

    # Cells below the top
    names_before = {cell.name for cell in before.each_cell()} - {top_before.name}
    names_after = {cell.name for cell in after.each_cell()} - {top_after.name}
    for name in sorted(names_before ^ names_after):
        faults.append(f"cell {name} is in only one of the files")
    different = [name for name in sorted(names_before & names_after)
                 if cell_digest(before, before.cell(name)) != cell_digest(after, after.cell(name))]
    faults += [f"cell {name} differs" for name in different]

    # Placements in the top: cells must stay, vias (the stream's VIA_* cells) are wiring
    def placements(layout, top, vias):
        return sorted(f"{layout.cell(inst.cell_index).name} {inst.trans}" for inst in top.each_inst()
                      if layout.cell(inst.cell_index).name.startswith("VIA_") == vias)
    if placements(before, top_before, False) != placements(after, top_after, False):
        faults.append("the top's cell placements differ")
    via_rows = []
    via_before, via_after = placements(before, top_before, True), placements(after, top_after, True)
    for via in sorted({line.split()[0] for line in via_before + via_after}):
        old = {line for line in via_before if line.split()[0] == via}
        new = {line for line in via_after if line.split()[0] == via}
        if old != new:
            via_rows.append((via, len(old), len(new), len(new - old), len(old - new)))

    # The top's own shapes and its vias, layer by layer: a via adds its cut and both pads
    def changed_vias(layout, top, lines):
        return [(layout.cell(inst.cell_index), inst.trans) for inst in top.each_inst()
                if layout.cell(inst.cell_index).name.startswith("VIA_") and f"{layout.cell(inst.cell_index).name} {inst.trans}" in lines]

    def via_region(vias, layer_index):
        region = db.Region()
        for cell, trans in vias:
            region.insert(db.Region(cell.begin_shapes_rec(layer_index)).transformed(trans))
        return region

    added_vias = changed_vias(after, top_after, set(via_after) - set(via_before))
    removed_vias = changed_vias(before, top_before, set(via_before) - set(via_after))
    names = layer_names(args.layers)
    keys = sorted({(before.get_info(i).layer, before.get_info(i).datatype) for i in before.layer_indexes()}
                  | {(after.get_info(i).layer, after.get_info(i).datatype) for i in after.layer_indexes()})
    rows = []
    for layer, datatype in keys:
        index_before, index_after = before.layer(layer, datatype), after.layer(layer, datatype)
        region_before = db.Region(top_before.shapes(index_before))
        region_after = db.Region(top_after.shapes(index_after))
        region_before += via_region(removed_vias, index_before)
        region_after += via_region(added_vias, index_after)
        added = (region_after - region_before).area() / 1e6
        removed = (region_before - region_after).area() / 1e6
        if added or removed:
            rows.append((layer, datatype, names.get((layer, datatype), ""), added, removed))

    print(f"gds_layers: {len(names_before & names_after)} cells below the top compared, {len(different)} differ")
    print(f"{'layer':>8} {'name':<24} {'added um2':>10} {'removed um2':>12}")
    for layer, datatype, name, added, removed in rows:
        print(f"{layer:>5}/{datatype:<2} {name:<24} {added:>10.3f} {removed:>12.3f}")
    unchanged = len(keys) - len(rows)
    print(f"gds_layers: {len(rows)} layers of the top cell changed, {unchanged} unchanged")
    print(f"{'via':<24} {'before':>9} {'after':>9} {'added':>7} {'removed':>8}")
    for via, old, new, added, removed in via_rows:
        print(f"{via:<24} {old:>9} {new:>9} {added:>7} {removed:>8}")
    print(f"gds_layers: {len(via_rows)} via kinds of the top cell changed")
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(f".. Generated by scripts/gds_layers.py{' from ' + args.run if args.run else ''}; do not edit\n\n")
            handle.write(".. list-table::\n   :header-rows: 1\n\n   * - GDS layer\n     - Name\n"
                         "     - Added (um2)\n     - Removed (um2)\n")
            for layer, datatype, name, added, removed in rows:
                handle.write(f"   * - {layer}/{datatype}\n     - {name or '-'}\n     - {added:.3f}\n     - {removed:.3f}\n")
            handle.write("\n.. list-table::\n   :header-rows: 1\n\n   * - Via (stream cell)\n     - Placed, 1.1\n"
                         "     - Placed, 1.2\n     - Added\n     - Removed\n")
            for via, old, new, added, removed in via_rows:
                handle.write(f"   * - ``{via}``\n     - {old:,}\n     - {new:,}\n     - {added}\n     - {removed}\n")
    for fault in faults[:20]:
        print(f"gds_layers: FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
