#!/usr/bin/env python3
# Routing density of the routed layout (generates runs/routing_density.png)

import argparse
import sys

import numpy

from def_reader import LayoutError, read_def, read_lefs
from drawing import Canvas

SKIPPED_MASTERS = ("FILLER", "TAPCELL", "DECAP")

# Share of the tracks taken, by bin of 10%, and over 100%
BINS = [0xFFFFCC, 0xFFEDA0, 0xFED976, 0xFEB24C, 0xFD8D3C, 0xFC4E2A, 0xE31A1C, 0xBD0026, 0x800026, 0x4D0019,
        0x1A1A1A]


def track_positions(design, layer, axis):
    """Coordinates of the layer's tracks along one axis ('X' gives vertical tracks)."""
    positions = set()
    for direction, start, count, step, name in design.tracks:
        if name == layer and direction == axis:
            positions.update(range(start, start + count * step, step))
    return numpy.array(sorted(positions))


def usage_map(design, layer, direction, tile, tiles):
    """Signal wire length over track length in each tile, indexed [row, column]."""
    length = numpy.zeros((tiles, tiles))
    for name, x1, y1, x2, y2 in design.wires:
        if name != layer:
            continue
        if y1 == y2:
            row = min(y1 // tile, tiles - 1)
            low, high = sorted((x1, x2))
            for column in range(low // tile, min(high // tile, tiles - 1) + 1):
                length[row, column] += min(high, (column + 1) * tile) - max(low, column * tile)
        else:
            column = min(x1 // tile, tiles - 1)
            low, high = sorted((y1, y2))
            for row in range(low // tile, min(high // tile, tiles - 1) + 1):
                length[row, column] += min(high, (row + 1) * tile) - max(low, row * tile)
    # Tracks run along the preferred direction: horizontal layers have Y tracks
    axis = "Y" if direction == "HORIZONTAL" else "X"
    positions = track_positions(design, layer, axis)
    if positions.size == 0:
        raise LayoutError(f"no {axis} tracks on {layer}")
    per_tile = numpy.bincount(numpy.minimum(positions // tile, tiles - 1), minlength=tiles)[:tiles]
    capacity = numpy.outer(per_tile, numpy.full(tiles, tile)) if axis == "Y" else numpy.outer(
        numpy.full(tiles, tile), per_tile)
    return length, capacity


def main():
    parser = argparse.ArgumentParser(description="Draw the signal routing density of each layer of the routed layout.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--commit", required=True, help="commit of the layout, for the caption")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--tile", type=float, default=2.0, help="tile side in um")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        library = read_lefs(arguments.lef)
        print(f"routing-density: reading {arguments.layout}")
        design = read_def(arguments.layout, wires=True,
                          keep=lambda name, master: not master.startswith(SKIPPED_MASTERS))
        for layer in arguments.layers:
            if layer not in library.directions:
                raise LayoutError(f"no routing layer {layer} in the technology LEF")
        if not design.wires:
            raise LayoutError("the DEF holds no routed wire")
    except LayoutError as error:
        print(f"routing-density: FAIL {error}", file=sys.stderr)
        return 1

    dbu = design.dbu
    die_x, die_y = design.die[2], design.die[3]
    tile = round(arguments.tile * dbu)
    tiles = -(-die_x // tile)
    notches = [box for kind, box in design.blockages if kind == "PLACEMENT" and box[2] == die_x and box[3] == die_y]
    notch = notches[0] if notches else (die_x, die_y, die_x, die_y)
    centres = (numpy.arange(tiles) + 0.5) * tile
    inside = ~((centres[:, None] >= notch[1]) & (centres[None, :] >= notch[0]))
    macros = [(x / dbu, y / dbu, library.macros[master][0], library.macros[master][1])
              for _, master, x, y, _ in design.components
              if master in library.macros and library.macros[master][2] == "BLOCK"]

    canvas = Canvas()
    core = canvas.layer(0xF2F2F2)
    bins = [canvas.layer(colour) for colour in BINS]
    outline = canvas.layer(0x000000, 0x000000, pattern=1, width=1)
    words = canvas.layer(0x000000)

    side = die_x / dbu
    notch_x, notch_y = notch[0] / dbu, notch[1] / dbu
    gap = 0.2 * side
    columns = 3
    rows = -(-len(arguments.layers) // columns)
    figures = []
    for index, layer in enumerate(arguments.layers):
        row, column = divmod(index, columns)
        left = column * (side + gap)
        bottom = (rows - 1 - row) * (side + gap)

        # Fill each tile by its share of the tracks taken
        direction = library.directions[layer]
        length, capacity = usage_map(design, layer, direction, tile, tiles)
        share = numpy.divide(length, capacity, out=numpy.zeros_like(length), where=capacity > 0)
        canvas.polygon(core, [(left, bottom), (left + side, bottom), (left + side, bottom + notch_y),
                              (left + notch_x, bottom + notch_y), (left + notch_x, bottom + side), (left, bottom + side)])
        for (tile_row, tile_column), value in numpy.ndenumerate(share):
            if value <= 0 or not inside[tile_row, tile_column]:
                continue
            x = left + tile_column * tile / dbu
            y = bottom + tile_row * tile / dbu
            canvas.box(bins[min(int(value * 10), 10)], x, y, min(x + tile / dbu, left + side),
                       min(y + tile / dbu, bottom + side))

        # Outline the L and the macros
        canvas.polygon(outline, [(left, bottom), (left + side, bottom), (left + side, bottom + notch_y),
                                 (left + notch_x, bottom + notch_y), (left + notch_x, bottom + side),
                                 (left, bottom + side)])
        for x, y, width, height in macros:
            canvas.box(outline, left + x, bottom + y, left + x + width, bottom + y + height)

        # Title each panel with the layer's share over the L and its fullest tiles
        taken = length[inside].sum() / capacity[inside].sum()
        full = int((share[inside] > 0.9).sum())
        figures.append((layer, direction, taken, share[inside].max(), full))
        canvas.text(words, f"{layer} {direction.lower()}: {100 * taken:.1f}% of tracks", left,
                    bottom + side + 0.11 * side, 0.03 * side)
        canvas.text(words, f"fullest tile {100 * share[inside].max():.0f}%, {full} tiles over 90%", left,
                    bottom + side + 0.045 * side, 0.026 * side)

    # Write the caption and the colour scale
    height = rows * side + (rows - 1) * gap
    canvas.text(words, f"idetx signal routing density, commit {arguments.commit}", 0, height + 0.28 * side,
                0.04 * side)
    canvas.text(words, f"Signal wire length over track length in {arguments.tile:g} um tiles, by layer. "
                "The supply grid is not counted.", 0, height + 0.2 * side, 0.028 * side)
    scale_y = -0.1 * side
    step = (3 * side + 2 * gap) / len(BINS)
    for index, layer in enumerate(bins):
        x = index * step
        canvas.box(layer, x, scale_y - 0.025 * side, x + 0.3 * step, scale_y + 0.025 * side)
        label = f"{10 * index}-{10 * index + 10}%" if index < 10 else "over 100%"
        canvas.text(words, label, x + 0.36 * step, scale_y, 0.022 * side)

    area = (-0.03 * side, scale_y - 0.06 * side, 3 * side + 2 * gap + 0.03 * side, height + 0.33 * side)
    width, image_height = canvas.save(arguments.output, area, arguments.width)
    for layer, direction, taken, peak, full in figures:
        print(f"routing-density: {layer} {direction.lower()}: {100 * taken:.1f}% of tracks over the L, "
              f"fullest tile {100 * peak:.0f}%, {full} tiles over 90%")
    print(f"routing-density: wrote {arguments.output}, {width} x {image_height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
