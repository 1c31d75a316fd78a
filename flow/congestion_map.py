"""Congestion map of a level at global route, from the router's gcell grid and its guides."""

import argparse
import struct
import zlib

import klayout.db as db
import numpy as np

BIN_COLORS = [
    (0.00, (255, 255, 255)),
    (0.25, (255, 237, 160)),
    (0.50, (254, 178, 76)),
    (0.75, (240, 59, 32)),
    (1.00, (128, 0, 38)),
]
OVER_COLOR = (200, 0, 220)
BLOCKED_COLOR = (185, 185, 185)
BANK_COLOR = (0, 70, 200)
SRAM_COLOR = (0, 140, 60)
TEXT_COLOR = (0, 0, 0)
MOUTH_SIZE = 10.0


def read_grid(path):
    grid = {"macros": [], "layers": []}
    layer = None
    with open(path) as file:
        for line in file:
            key, *fields = line.split()
            if key == "units":
                grid["units"] = int(fields[0])
            elif key == "die":
                grid["die"] = [int(value) for value in fields]
            elif key == "macro":
                grid["macros"].append((fields[0].replace("\\", ""), fields[1], [int(value) for value in fields[2:]]))
            elif key in ("columns", "rows"):
                grid[key] = np.array([int(value) for value in fields])
            elif key == "layer":
                layer = {"name": fields[0], "horizontal": fields[1] == "HORIZONTAL", "capacity": [], "usage": []}
                grid["layers"].append(layer)
            else:
                layer[key].append([int(value) for value in fields])
    for layer in grid["layers"]:
        layer["capacity"] = np.array(layer["capacity"])
        layer["usage"] = np.array(layer["usage"])
    return grid


def read_guides(path, layer_names):
    """Boxes of every net's guides on the given layers: net, x0, y0, x1, y1, layer index."""
    boxes = []
    net = -1
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 5:
                if fields[4] in layer_names:
                    boxes.append((net, *map(int, fields[:4]), layer_names[fields[4]]))
            elif len(fields) == 1 and fields[0] not in "()":
                net += 1
    return np.array(boxes, dtype=np.int64).reshape(-1, 6)


def guide_demand(grid, boxes):
    """Nets across each gcell's east edge (north edge on a vertical layer), one per net."""
    columns, rows = grid["columns"], grid["rows"]
    width, height = len(columns), len(rows)
    demand = []
    for index, layer in enumerate(grid["layers"]):
        mine = boxes[boxes[:, 5] == index]
        x0 = np.searchsorted(columns, mine[:, 1], "right") - 1
        y0 = np.searchsorted(rows, mine[:, 2], "right") - 1
        x1 = np.searchsorted(columns, mine[:, 3] - 1, "right") - 1
        y1 = np.searchsorted(rows, mine[:, 4] - 1, "right") - 1

        # Edges inside each box, along the layer's direction
        if layer["horizontal"]:
            spans, counts = x1 - x0, y1 - y0 + 1
        else:
            spans, counts = x1 - x0 + 1, y1 - y0
        sizes = spans * counts
        keep = sizes > 0
        nets, x0, y0, spans, sizes = mine[keep, 0], x0[keep], y0[keep], spans[keep], sizes[keep]
        owner = np.repeat(np.arange(len(sizes)), sizes)
        step = np.arange(sizes.sum()) - np.repeat(np.cumsum(sizes) - sizes, sizes)
        edge_x = x0[owner] + step % spans[owner]
        edge_y = y0[owner] + step // spans[owner]

        cells = np.unique((nets[owner] * height + edge_y) * width + edge_x) % (width * height)
        demand.append(np.bincount(cells, minlength=width * height).reshape(height, width))
    return demand


def binned(array, size):
    height, width = array.shape
    padded = np.zeros((-(-height // size) * size, -(-width // size) * size))
    padded[:height, :width] = array
    return padded.reshape(padded.shape[0] // size, size, padded.shape[1] // size, size).sum(axis=(1, 3))


def bin_colors(demand, capacity):
    ratio = np.divide(demand, capacity, out=np.zeros(demand.shape), where=capacity > 0)
    colors = np.zeros(demand.shape + (3,))
    for (low, low_color), (high, high_color) in zip(BIN_COLORS, BIN_COLORS[1:]):
        share = np.clip((ratio - low) / (high - low), 0, 1)[..., None]
        inside = ((ratio >= low) & (ratio <= high))[..., None]
        colors = np.where(inside, np.array(low_color) * (1 - share) + np.array(high_color) * share, colors)
    colors[ratio > 1] = OVER_COLOR
    colors[(capacity <= 0) & (demand > 0)] = OVER_COLOR
    colors[(capacity <= 0) & (demand == 0)] = BLOCKED_COLOR
    return colors.astype(np.uint8)


# Drawing
FONT = db.TextGenerator.default_generator()
FONT_CAP = 700


def text_width(text, size=11):
    return FONT.text(text.upper(), 0.001).bbox().width() // (FONT_CAP // size) + 2


def draw_text(canvas, text, left, top, size=11, color=TEXT_COLOR, centre=False):
    shape = FONT.text(text.upper(), 0.001)
    box = shape.bbox()
    pixel = FONT_CAP // size
    columns = text_width(text, size)
    rows = size + 5
    coverage = np.array(shape.rasterize(db.Point(box.left - pixel, -4 * pixel), db.Vector(pixel, pixel), columns, rows))
    alpha = np.clip(coverage / pixel**2, 0, 1)[::-1, :, None]
    if centre:
        left -= columns // 2
        top -= rows // 2
    area = canvas[top:top + rows, left:left + columns]
    alpha = alpha[:area.shape[0], :area.shape[1]]
    area[:] = (area * (1 - alpha) + np.array(color) * alpha).astype(np.uint8)
    return columns


def draw_box(canvas, x0, y0, x1, y1, color, thickness=1):
    for offset in range(thickness):
        canvas[y0 + offset, x0:x1 + 1] = color
        canvas[y1 - offset, x0:x1 + 1] = color
        canvas[y0:y1 + 1, x0 + offset] = color
        canvas[y0:y1 + 1, x1 - offset] = color


def write_png(path, canvas):
    height, width = canvas.shape[:2]
    raw = b"".join(b"\0" + canvas[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# Regions
def span_gaps(spans):
    spans = sorted(set(spans))
    return [(end, start) for (_, end), (start, _) in zip(spans, spans[1:]) if start > end]


def regions(grid, banks):
    """Named boxes in um: the strip, the west region, each bank, the channels and their mouths."""
    units = grid["units"]
    die = [value / units for value in grid["die"]]
    boxes = {name: [value / units for value in box] for name, _, box in banks}
    if not boxes:
        return [("die", die)]
    left = min(box[0] for box in boxes.values())
    right = max(box[2] for box in boxes.values())
    bottom = min(box[1] for box in boxes.values())
    top = max(box[3] for box in boxes.values())

    named = [("strip", [die[0], top, die[2], die[3]])]
    if left > die[0]:
        named.append(("west region", [die[0], die[1], left, top]))
    named += [(f"over {name}", box) for name, box in sorted(boxes.items())]

    # Channels, and their ends that open onto another region
    between_columns = span_gaps((box[0], box[2]) for box in boxes.values())
    between_rows = span_gaps((box[1], box[3]) for box in boxes.values())
    for kind, gaps, ends in (("column channel", between_columns, ((top, "north"), (bottom, "south"))),
                             ("row channel", between_rows, ((left, "west"), (right, "east")))):
        for number, (low, high) in enumerate(gaps):
            name = f"{kind} {number + 1}" if len(gaps) > 1 else kind
            vertical = kind == "column channel"
            named.append((name, [low, bottom, high, top] if vertical else [left, low, right, high]))
            for end, side in ends:
                if (die[1] < end < die[3]) if vertical else (die[0] < end < die[2]):
                    box = [low, end, high, end] if vertical else [end, low, end, high]
                    named.append((f"{name}, {side} mouth", widened(box)))
    for x0, x1 in between_columns:
        for y0, y1 in between_rows:
            named.append(("channels' crossing", widened([x0, y0, x1, y1])))
    return named


def widened(box):
    return [box[0] - MOUTH_SIZE, box[1] - MOUTH_SIZE, box[2] + MOUTH_SIZE, box[3] + MOUTH_SIZE]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grid", required=True, help="gcell grid written by congestion.tcl")
    parser.add_argument("--guides", required=True, help="global routing guides")
    parser.add_argument("--title", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--bin", type=int, default=4, help="gcells a side of a bin")
    parser.add_argument("--width", type=int, default=1200, help="pixels")
    args = parser.parse_args()

    grid = read_grid(args.grid)
    layers = grid["layers"]
    boxes = read_guides(args.guides, {layer["name"]: index for index, layer in enumerate(layers)})
    demand = guide_demand(grid, boxes)

    # Capacity
    # The router's usage less the guides' demand is what obstructions and straps take, so the
    # tracks left to signal wires are its tracks less that. Over a bank the abstract covers M1 to
    # M6, whose tracks are then all taken, and only M7's count.
    available = []
    for layer, nets in zip(layers, demand):
        blocked = np.maximum(layer["usage"] - nets, 0)
        available.append(layer["capacity"] - blocked)

    units = grid["units"]
    columns, rows = grid["columns"], grid["rows"]
    gcell = (columns[1] - columns[0]) / units
    bin_size = args.bin * gcell
    print(f"Congestion map of {args.title} at global route")
    print()
    print(f"{len(columns)} x {len(rows)} gcells of {gcell:.3f} um, drawn in bins of {args.bin} x {args.bin} gcells ({bin_size:.3f} um).")
    print("Demand is the nets across a gcell edge in the guides, capacity the tracks across it less those")
    print("that the router counts as taken by obstructions and power straps.")
    print()

    # Layers
    print(f"{'Layer':6} {'Direction':10} {'Demand':>8} {'Capacity':>9} {'Use %':>6} {'Full edges':>11} {'Edges over':>11}")
    for layer, nets, tracks in zip(layers, demand, available):
        full = ((nets >= tracks) & (nets > 0)).sum()
        over = (layer["usage"] > layer["capacity"]).sum()
        direction = "horizontal" if layer["horizontal"] else "vertical"
        print(f"{layer['name']:6} {direction:10} {nets.sum():8d} {tracks.sum():9d} {100 * nets.sum() / max(tracks.sum(), 1):6.1f} {full:11d} {over:11d}")
    print()

    # Directions, binned
    directions = []
    for horizontal in (True, False):
        names = [layer["name"] for layer in layers if layer["horizontal"] == horizontal]
        if not names:
            continue
        nets = sum(count for layer, count in zip(layers, demand) if layer["horizontal"] == horizontal)
        tracks = sum(count for layer, count in zip(layers, available) if layer["horizontal"] == horizontal)
        directions.append(("horizontal" if horizontal else "vertical", names, nets, tracks,
                           binned(nets, args.bin), binned(tracks, args.bin)))

    def bin_centre(row, column):
        return (columns[0] / units + (column + 0.5) * bin_size, rows[0] / units + (row + 0.5) * bin_size)

    for name, _, _, _, nets, tracks in directions:
        ratio = np.divide(nets, tracks, out=np.where(nets > 0, np.inf, 0.0), where=tracks > 0)
        row, column = np.unravel_index(np.argmax(ratio), ratio.shape)
        x, y = bin_centre(row, column)
        print(f"Peak {name} bin: {100 * ratio[row, column]:.0f}% ({nets[row, column]:.0f} of {tracks[row, column]:.0f} tracks) "
              f"at ({x:.1f}, {y:.1f}) um; bins at 80% or more: {(ratio >= 0.8).sum()}, over 100%: {(ratio > 1).sum()}")
    print()

    # Regions
    # The largest macro's master is taken for the bank's.
    areas = {master: (box[2] - box[0]) * (box[3] - box[1]) for _, master, box in grid["macros"]}
    bank_master = max(areas, key=areas.get) if areas else None
    banks = [macro for macro in grid["macros"] if macro[1] == bank_master]
    print(f"{'Region':32} {'H use %':>8} {'H peak %':>9} {'V use %':>8} {'V peak %':>9}  Peak at (um)")
    bin_edges_x = columns[0] / units + np.arange(directions[0][4].shape[1] + 1) * bin_size
    bin_edges_y = rows[0] / units + np.arange(directions[0][4].shape[0] + 1) * bin_size
    gcell_edges_x = np.append(columns, grid["die"][2]) / units
    gcell_edges_y = np.append(rows, grid["die"][3]) / units

    def inside(edges_x, edges_y, box):
        x0, y0, x1, y1 = box
        return np.outer((edges_y[:-1] >= y0 - 1e-6) & (edges_y[1:] <= y1 + 1e-6),
                        (edges_x[:-1] >= x0 - 1e-6) & (edges_x[1:] <= x1 + 1e-6))

    for region, box in regions(grid, banks):
        # Only gcells and bins wholly inside count, so that a bank's figures take nothing from its edge.
        inside_gcells = inside(gcell_edges_x, gcell_edges_y, box)
        inside_bins = inside(bin_edges_x, bin_edges_y, box)
        figures = []
        peak_at = ""
        peak_value = 0
        for _, _, nets, tracks, binned_nets, binned_tracks in directions:
            total = tracks[inside_gcells].sum()
            figures.append(f"{100 * nets[inside_gcells].sum() / total:8.1f}" if total > 0 else f"{'-':>8}")
            usable = inside_bins & (binned_tracks > 0)
            if usable.any():
                ratio = np.where(usable, binned_nets / np.maximum(binned_tracks, 1), -1)
                row, column = np.unravel_index(np.argmax(ratio), ratio.shape)
                figures.append(f"{100 * ratio[row, column]:9.0f}")
                if ratio[row, column] > peak_value:
                    peak_value = ratio[row, column]
                    peak_at = "({:.1f}, {:.1f})".format(*bin_centre(row, column))
            else:
                figures.append(f"{'-':>9}")
        print(f"{region:32} {' '.join(figures)}  {peak_at}")

    # Picture
    margin = 20
    scale = (args.width - 2 * margin) // directions[0][4].shape[1]
    map_width = directions[0][4].shape[1] * scale
    map_height = directions[0][4].shape[0] * scale
    left = (args.width - map_width) // 2
    title_height = 24
    legend_height = 64
    height = margin + len(directions) * (title_height + map_height + margin) + legend_height
    canvas = np.full((height, args.width, 3), 255, dtype=np.uint8)

    def to_pixels(x, y, top):
        return (left + int(round((x * units - columns[0]) / units / bin_size * scale)),
                top + map_height - 1 - int(round((y * units - rows[0]) / units / bin_size * scale)))

    top = margin
    for name, layer_names, _, _, nets, tracks in directions:
        draw_text(canvas, f"{args.title} at global route, {name} layers ({' '.join(layer_names)})", left, top)
        top += title_height
        colors = bin_colors(nets, tracks)[::-1]
        canvas[top:top + map_height, left:left + map_width] = np.repeat(np.repeat(colors, scale, axis=0), scale, axis=1)

        die = [value / units for value in grid["die"]]
        x0, y1 = to_pixels(die[0], die[1], top)
        x1, y0 = to_pixels(die[2], die[3], top)
        draw_box(canvas, x0, y0, min(x1, args.width - 1), y1, TEXT_COLOR)
        for instance, master, box in grid["macros"]:
            x0, y1 = to_pixels(box[0] / units, box[1] / units, top)
            x1, y0 = to_pixels(box[2] / units, box[3] / units, top)
            bank = master == bank_master
            draw_box(canvas, x0, y0, x1 - 1, y1, BANK_COLOR if bank else SRAM_COLOR, 2 if bank else 1)
            if bank and text_width(instance, 12) < x1 - x0 - 4:
                draw_text(canvas, instance, (x0 + x1) // 2, (y0 + y1) // 2, 12, BANK_COLOR, centre=True)
        top += map_height + margin

    # Legend
    bar_width = 300
    bar = np.linspace(0, 1, bar_width)
    canvas[top:top + 16, left:left + bar_width] = bin_colors(bar[None, :], np.ones((1, bar_width)))[0]
    draw_box(canvas, left, top, left + bar_width - 1, top + 15, TEXT_COLOR)
    for percent in (0, 25, 50, 75, 100):
        x = left + min(percent * bar_width // 100, bar_width - 1)
        canvas[top + 16:top + 21, x] = TEXT_COLOR
        draw_text(canvas, f"{percent}%", x, top + 30, 10, centre=True)
    x = left + bar_width + 30
    for color, label in ((OVER_COLOR, "over 100%"), (BLOCKED_COLOR, "no free track")):
        canvas[top:top + 16, x:x + 24] = color
        draw_box(canvas, x, top, x + 23, top + 15, TEXT_COLOR)
        x += 32 + draw_text(canvas, label, x + 30, top + 2) + 20
    others = sorted({master for _, master, _ in grid["macros"]} - {bank_master})
    outlines = "".join([f", blue: {bank_master}" if bank_master else ""] + [f", green: {' '.join(others)}" if others else ""])
    draw_text(canvas, f"demand over free tracks in bins of {bin_size:.2f} um{outlines}", left, top + 44)
    write_png(args.image, canvas)


if __name__ == "__main__":
    main()
