#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def kit_layers(layer_map, layer_properties):
    layers = {(int(layer), int(datatype)) for layer, datatype in
              re.findall(r"'[\w.]+ : (\d+)/(\d+)'", open(layer_map).read())}
    layers |= {(int(layer), int(datatype)) for layer, datatype in
               re.findall(r"<source>(\d+)/(\d+)@\d+</source>", open(layer_properties).read())}
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    known = kit_layers(args.layer_map, args.layer_properties)
    layout = db.Layout()
    layout.read(args.source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"view_gds: the top cells are {tops[:5]}, not {args.top} alone")
    top = layout.cell(args.top)

    # The DEF reader writes placement blockages on a layer of its own, which
    # is no mask layer. Such layers are dropped from the top cell; one in a
    # library cell stops the view.
    for info in list(layout.layer_infos()):
        if (info.layer, info.datatype) in known:
            continue
        index = layout.find_layer(info)
        used = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
                and not cell.shapes(index).is_empty()]
        if used:
            sys.exit(f"view_gds: layer {info.layer}/{info.datatype} is not in the kit's layer map and is used in {used[:3]}")
        print(f"view_gds: {top.shapes(index).size()} shapes on {info.layer}/{info.datatype} left out of {args.top}")
        layout.delete_layer(index)

    layout.write(args.output)
    print(f"view_gds: {layout.cells()} cells written")


if __name__ == "__main__":
    main()
