#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

import klayout.db as db

ROUTING = ["met1", "met2", "met3", "met4", "met5"]
CUTS = ["mcon", "via", "via2", "via3", "via4"]


# The kit's layers: the flow's stream map and the PDK's layer table.
def kit_layers(layer_map, layer_properties):
    pairs = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(layer_map).read())
    sources = re.findall(r"<source>(\d+)/(\d+)@\d+</source>", open(layer_properties).read())
    if not pairs or not sources:
        raise ValueError(f"no layer map in {layer_map} or {layer_properties}")
    names = {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}
    layers = set(names.values()) | {(int(layer), int(datatype)) for layer, datatype in sources}
    return layers, names


def macro_counts(netlist):
    return Counter(re.findall(r"^\s*(sky130_sram_\w+)\s+\S+\s*\(", open(netlist).read(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--layer-properties", required=True)
    args = parser.parse_args()

    failures = []
    try:
        layers, names = kit_layers(args.layer_map, args.layer_properties)
        macros = macro_counts(args.netlist)
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(args.lef).read(), re.M)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  cannot read the views: {error}")
        print("VIEWS GDS CHECK FAIL")
        sys.exit(1)
    if not size or not macros:
        print("FAIL  the LEF gives no size or the netlist no SRAM")
        print("VIEWS GDS CHECK FAIL")
        sys.exit(1)

    # TOP CELL AND OUTLINE
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"the top cells are {tops[:5]}, not {args.top} alone")
    top = layout.cell(args.top)
    if top is None:
        failures.append(f"no cell {args.top}")
    else:
        box = top.dbbox()
        width, height = float(size.group(1)), float(size.group(2))
        if abs(box.left) > 0.01 or abs(box.bottom) > 0.01 or abs(box.right - width) > 0.01 or abs(box.top - height) > 0.01:
            failures.append(f"{args.top} spans {box}, the LEF outline is 0 0 {width} {height}")

    # SRAM LAYOUTS
    if top is not None:
        placed = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
        for macro, count in sorted(macros.items()):
            cell = layout.cell(macro)
            if cell is None:
                failures.append(f"no cell {macro}")
                continue
            if cell.is_empty() or cell.child_cells() == 0:
                failures.append(f"{macro} holds no layout")
            if placed[macro] != count:
                failures.append(f"{args.top} places {placed[macro]} of {macro}, the netlist {count}")
        print("SRAM cells: " + ", ".join(f"{macro} {placed[macro]}" for macro in sorted(macros)))

    # EMPTY CELLS AND LAYERS
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        failures.append(f"{len(empty)} empty cells, such as {empty[:3]}")
    unknown = sorted({(info.layer, info.datatype) for info in layout.layer_infos()} - set(layers))
    if unknown:
        failures.append(f"layers {unknown[:5]} are not in the kit's layer map")

    # WIRING AND CUTS
    if top is not None:
        for name in ROUTING + CUTS:
            key = names.get(f"{name}.drawing")
            index = layout.find_layer(*key) if key else None
            count = 0
            if index is not None:
                iterator = top.begin_shapes_rec(index)
                while not iterator.at_end() and count < 1:
                    count += 1
                    iterator.next()
            if not count:
                failures.append(f"{args.top} has no {name} shapes")

    print(f"{layout.cells()} cells, {len(layout.layer_infos())} layers, top {tops}")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"VIEWS GDS CHECK FAIL ({len(failures)})")
        sys.exit(1)
    print("VIEWS GDS CHECK PASS")


if __name__ == "__main__":
    main()
