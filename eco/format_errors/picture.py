#!/usr/bin/env python3
"""Picture of a functional ECO: the cells that it added, removed and resized,
drawn over the top's cells and partitions, from the start and final DEFs."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    cells, die, units, partitions = {}, None, 1000, {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    name = name.replace("\\", "")
                    cells[name] = (master, int(x), int(y))
                    if master in ("bpe_bank", "bpe_packer"):
                        partitions[name] = master
    if die is None or not cells:
        sys.exit(f"picture.py: {path} has no DIEAREA or no COMPONENTS")
    return cells, die, units, partitions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--partition-size", nargs=3, action="append", default=[],
                        metavar=("MASTER", "WIDTH_UM", "HEIGHT_UM"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    start, die, units, partitions = read_def(args.start)
    final, _, _, _ = read_def(args.final)

    # fill and decap are placed again by every round, so they count on neither side
    def filled(cells):
        return {name: cell for name, cell in cells.items() if not cell[0].startswith(("FILLER", "DECAP"))}

    start, final = filled(start), filled(final)
    sizes = {master: (float(width), float(height)) for master, width, height in args.partition_size}

    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    resized = [name for name in final if name in start and final[name][0] != start[name][0]]
    moved = [name for name in final if name in start and final[name][1:] != start[name][1:]]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {key: layout.layer(number, 0) for number, key in enumerate(
        ["die", "partition", "cell", "removed", "moved", "resized", "added"], start=1)}

    # outlines as thin paths, so that nothing hides the cells
    def outline(layer, left, bottom, right, top_edge):
        points = [db.Point(left, bottom), db.Point(right, bottom), db.Point(right, top_edge),
                  db.Point(left, top_edge), db.Point(left, bottom)]
        top.shapes(layer).insert(db.Path(points, int(0.6 * units)))

    outline(layers["die"], *die)
    for name, master in partitions.items():
        _, x, y = final[name]
        width, height = sizes.get(master, (0.0, 0.0))
        outline(layers["partition"], x, y, x + int(width * units), y + int(height * units))

    # every standard cell as a dot, the ECO's cells as larger marks
    dot = int(0.4 * units)
    mark = int(1.5 * units)
    for name, (master, x, y) in final.items():
        if name not in partitions:
            top.shapes(layers["cell"]).insert(db.Box(x, y, x + dot, y + dot))
    for key, names, cells in (("added", added, final), ("removed", removed, start),
                              ("resized", resized, final), ("moved", moved, final)):
        for name in names:
            _, x, y = cells[name]
            top.shapes(layers[key]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colours = {"die": 0x000000, "partition": 0x808080, "cell": 0xd0d0d0, "added": 0x00a000,
               "removed": 0xd00000, "resized": 0x0050d0, "moved": 0xe08000}
    for key, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = 0xff000000 | colours[key]
        properties.frame_color = 0xff000000 | colours[key]
        properties.dither_pattern = 0
        properties.name = key
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    for name in moved:
        print(f"moved {name} {start[name][0]} from {start[name][1:]} to {final[name][1:]}")
    print(f"picture.py: {len(added)} added, {len(removed)} removed, {len(resized)} resized, "
          f"{len(moved)} moved, written to {args.out}")


if __name__ == "__main__":
    main()
