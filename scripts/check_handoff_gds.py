#!/usr/bin/env python3
"""Holds a hand-off GDS to one top cell that contains every macro of its layout, each with its own layout."""

import argparse
import collections
import re
import sys

import klayout.db as db


def def_macros(path, masters):
    """Count of each macro master among the components of a DEF."""
    counts = collections.Counter()
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- \S+ (\S+)", line)
            if match and match.group(1) in masters:
                counts[match.group(1)] += 1
    return counts


def flat_counts(layout, cell, masters, known=None):
    """Instances of each master under a cell, through the whole hierarchy."""
    known = {} if known is None else known
    if cell.cell_index() in known:
        return known[cell.cell_index()]
    counts = collections.Counter()
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        if child.name in masters:
            counts[child.name] += instance.size()
        for name, count in flat_counts(layout, child, masters, known).items():
            counts[name] += count * instance.size()
    known[cell.cell_index()] = counts
    return counts


def layer_counts(layout, cell):
    return {str(layout.get_info(layer)): cell.shapes(layer).size()
            for layer in layout.layer_indexes() if cell.shapes(layer).size()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout the GDS was streamed from")
    parser.add_argument("--block", action="append", default=[], metavar="NAME:GDS:DEF",
                        help="a hardened block, with its own GDS and DEF")
    parser.add_argument("--kit-gds", nargs="+", required=True,
                        help="the kit's macro layouts, whose top cells are macros and whose empty cells may stay empty")
    args = parser.parse_args()
    failures = []

    kit_macros, kit_empty = set(), set()
    for path in args.kit_gds:
        kit = db.Layout()
        kit.read(path)
        kit_macros.update(cell.name for cell in kit.top_cells())
        kit_empty.update(cell.name for cell in kit.each_cell() if cell.is_empty())
    blocks = {name: (gds, def_file) for name, gds, def_file in (entry.split(":") for entry in args.block)}
    masters = kit_macros | set(blocks)

    layout = db.Layout()
    layout.read(args.gds)

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cell: {', '.join(tops)}, not {args.top} alone")
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL top cell: no cell {args.top}")
        print("GDS FAIL")
        return 1

    # MACROS
    wanted = def_macros(args.def_file, masters)
    for name, (_, block_def) in blocks.items():
        for inner, count in def_macros(block_def, masters).items():
            wanted[inner] += count * wanted[name]
    found = flat_counts(layout, top, masters)
    for name in sorted(set(wanted) | set(found)):
        if wanted[name] != found[name]:
            failures.append(f"macros: {found[name]} of {name}, the layouts place {wanted[name]}")

    # CELL LAYOUTS
    # The kit's SRAM layouts hold a few empty cells of their own; any other
    # empty cell is a cell whose layout was never merged.
    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).is_empty() and layout.cell(index).name not in kit_empty)
    for name in empty:
        failures.append(f"missing layout: {name} is empty")

    # BLOCK COPIES
    for name, (block_gds, _) in blocks.items():
        block = db.Layout()
        block.read(block_gds)
        copy = layout.cell(name)
        if copy is None:
            continue
        if layer_counts(block, block.top_cell()) != layer_counts(layout, copy):
            failures.append(f"block copy: {name} holds other shapes than {block_gds}")

    print(f"top cell: {', '.join(tops)}")
    print("macros: " + ", ".join(f"{found[name]} {name}" for name in sorted(found)))
    print(f"cells: {layout.cells()}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("GDS FAIL" if failures else "GDS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
