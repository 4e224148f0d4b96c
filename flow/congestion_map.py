#!/usr/bin/env python3

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from picture import write_png  # noqa: E402

ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


def read_routing_layers(lef_path):
    layers = {}
    name = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers[name] = {}
            elif name and words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif name and words[0] == "DIRECTION":
                layers[name]["direction"] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    return {key: value["direction"] for key, value in layers.items()
            if value.get("type") == "ROUTING" and "direction" in value}


def read_obstructions(lef_paths):
    # Bounding box of each macro's obstruction and pin shapes on each layer.
    macros = {}
    for path in lef_paths:
        macro = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "layers": {}}
                    macros[words[1]] = macro
                elif macro is not None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "LAYER":
                    layer = words[1]
                elif macro is not None and words[0] == "RECT" and layer:
                    values = [float(word) for word in words[1:5] if not word.startswith("MASK")]
                    if len(values) < 4:
                        continue
                    box = macro["layers"].get(layer)
                    x0, y0, x1, y1 = values[:4]
                    if box is None:
                        macro["layers"][layer] = [x0, y0, x1, y1]
                    else:
                        box[0] = min(box[0], x0)
                        box[1] = min(box[1], y0)
                        box[2] = max(box[2], x1)
                        box[3] = max(box[3], y1)
    return macros


def place_box(box, size, x, y, orientation):
    x0, y0, x1, y1 = box
    width, height = size
    if orientation in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orientation in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return x + x0, y + y0, x + x1, y + y1


def main():
    parser = argparse.ArgumentParser(description="Draws global-route use per gcell from the route guides.")
    parser.add_argument("def_file")
    parser.add_argument("guides")
    parser.add_argument("png")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--pixel-um", type=float, default=1.0)
    parser.add_argument("--window", action="append", default=[],
                        help="NAME:X0,Y0,X1,Y1 in um, a region whose use is printed")
    arguments = parser.parse_args()

    directions = read_routing_layers(arguments.tech_lef)
    layers = [name for name in arguments.layers.split(",") if name in directions]

    # DEF header, tracks, gcell grid and macro placements
    with open(arguments.def_file) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    pitch = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (\S+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        # The preferred direction's tracks run along it, so a horizontal layer counts its Y tracks.
        wanted = "Y" if directions.get(layer) == "HORIZONTAL" else "X"
        if axis == wanted:
            pitch[layer] = float(step) / scale
    grid = {"X": [], "Y": []}
    for axis, start, count, step in re.findall(r"GCELLGRID ([XY]) (\S+) DO (\d+) STEP (\d+)", text):
        grid[axis].append((float(start) / scale, int(count), float(step) / scale))
    gcell = max(step for _, _, step in grid["X"]) if grid["X"] else 4.32

    columns = int(numpy.ceil((die[2] - die[0]) / gcell))
    rows = int(numpy.ceil((die[3] - die[1]) / gcell))
    capacity = numpy.zeros((len(layers), rows, columns))
    demand = numpy.zeros((len(layers), rows, columns))
    for index, layer in enumerate(layers):
        capacity[index] = gcell / pitch[layer]

    def cells(x0, y0, x1, y1):
        c0 = max(0, int(numpy.floor((x0 - die[0]) / gcell + 1e-6)))
        c1 = min(columns, int(numpy.ceil((x1 - die[0]) / gcell - 1e-6)))
        r0 = max(0, int(numpy.floor((y0 - die[1]) / gcell + 1e-6)))
        r1 = min(rows, int(numpy.ceil((y1 - die[1]) / gcell - 1e-6)))
        return r0, max(r1, r0 + 1), c0, max(c1, c0 + 1)

    # Blocked layers over macros
    macros = read_obstructions(arguments.macro_lef)
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)")
    section = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
    for line in section.replace(";", ";\n").splitlines():
        match = component.match(line)
        if not match or match.group(2) not in macros:
            continue
        macro = macros[match.group(2)]
        x = float(match.group(3)) / scale
        y = float(match.group(4)) / scale
        for index, layer in enumerate(layers):
            if layer in macro["layers"]:
                box = place_box(macro["layers"][layer], macro["size"], x, y, match.group(5))
                r0, r1, c0, c1 = cells(*box)
                capacity[index, r0:r1, c0:c1] = 0

    # Guides: a net counts once in each gcell that one of its wires crosses on a layer. A box of one gcell
    # holds only vias or pin access, so it is left out.
    layer_index = {name: index for index, name in enumerate(layers)}
    flat = demand.reshape(-1)

    def add_net(covered):
        if covered:
            flat[numpy.unique(numpy.concatenate(covered))] += 1

    covered = []
    with open(arguments.guides) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] == ")":
                add_net(covered)
                covered = []
                continue
            if len(words) != 5 or words[4] not in layer_index:
                continue
            x0, y0, x1, y1 = (float(word) / scale for word in words[:4])
            r0, r1, c0, c1 = cells(x0, y0, x1, y1)
            if (r1 - r0) * (c1 - c0) < 2:
                continue
            rows_index, columns_index = numpy.mgrid[r0:r1, c0:c1]
            covered.append((layer_index[words[4]] * rows + rows_index.ravel()) * columns + columns_index.ravel())
    add_net(covered)

    total_capacity = capacity.sum(axis=0)
    use = numpy.where(total_capacity > 0, demand.sum(axis=0) / numpy.maximum(total_capacity, 1e-9), 0.0)

    # Picture: use of all layers, blue at none, red at the tracks' count, white above
    shade = numpy.clip(use, 0.0, 1.0)
    image = numpy.zeros((rows, columns, 3))
    image[..., 0] = 255 * shade
    image[..., 1] = 255 * (1 - numpy.abs(2 * shade - 1))
    image[..., 2] = 255 * (1 - shade)
    image[use > 1.0] = 255
    image[total_capacity == 0] = 40
    image = image[::-1]
    if arguments.pixel_um >= gcell:
        step = int(round(arguments.pixel_um / gcell))
        height = rows // step * step
        width = columns // step * step
        image = image[:height, :width].reshape(height // step, step, width // step, step, 3).mean(axis=(1, 3))
    else:
        repeat = int(round(gcell / arguments.pixel_um))
        image = numpy.repeat(numpy.repeat(image, repeat, axis=0), repeat, axis=1)
    write_png(arguments.png, image.astype(numpy.uint8))

    print(f"gcell {gcell:.3f} um, {columns} x {rows}, layers {' '.join(layers)}")
    print(f"whole die: mean use {use[total_capacity > 0].mean():.3f}, "
          f"gcells over 90% {(use > 0.9).sum()}, over 100% {(use > 1.0).sum()}")
    for window in arguments.window:
        name, box = window.split(":")
        r0, r1, c0, c1 = cells(*(float(value) for value in box.split(",")))
        part = use[r0:r1, c0:c1]
        print(f"{name}: mean use {part.mean():.3f}, peak {part.max():.3f}, "
              f"gcells over 90% {(part > 0.9).sum()} of {part.size}")
    print(f"{arguments.png}: {image.shape[1]} x {image.shape[0]} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
