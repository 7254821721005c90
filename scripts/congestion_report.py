#!/usr/bin/env python3
"""Congestion of the first global route by layer, gcell edge and net class."""

import collections
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

GCELL = 6900
LAYERS = ("met1", "met2", "met3", "met4")
WIDTH = {"met1": 140, "met2": 140, "met3": 300, "met4": 300}
SPACING = {"met1": 140, "met2": 140, "met3": 300, "met4": 300}
# Tracks by which the first global route moves on small placement changes
MOVEMENT = 30


def fail(message):
    print(f"congestion_report: {message}")
    print("CONGESTION REPORT FAIL")
    sys.exit(1)


def read_reserves(plan):
    match = re.search(r"set ::plan_reserves \{([^}]*)\}", plan.read_text())
    if not match:
        fail(f"no plan_reserves in {plan}")
    words = match.group(1).split()
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


def read_obstacles(path):
    tracks, obstacles, macros, die = {}, collections.defaultdict(list), [], None
    for line in path.open():
        fields = line.split()
        if fields[0] == "die":
            die = (int(fields[1]), int(fields[2]))
        elif fields[0] == "tracks":
            tracks[fields[1]] = (fields[2], np.array([int(v) for v in fields[3:]]))
        elif fields[0] == "obstacle":
            obstacles[fields[1]].append(tuple(int(v) for v in fields[2:6]))
        elif fields[0] == "macro":
            box = tuple(int(v) for v in fields[2:6])
            macros.append((fields[6], box, fields[7]))
    if die is None or len(tracks) != 4 or not macros:
        fail(f"{path} lacks the die, tracks or macros")
    return die, tracks, obstacles, macros


def capacity(die, tracks, obstacles):
    """Tracks of each gcell edge free of obstacles, before the reserves.

    A track counts for an edge unless an obstacle, grown by half a wire and
    a spacing, lies on it between the centres of the two gcells.
    """
    columns = -(-die[0] // GCELL)
    rows = -(-die[1] // GCELL)
    result = {}
    for layer, (direction, positions) in tracks.items():
        edges = columns - 1 if direction == "H" else rows - 1
        bands = rows if direction == "H" else columns
        blocked = np.zeros((len(positions), edges), dtype=bool)
        grow = WIDTH[layer] // 2 + SPACING[layer]
        for x1, y1, x2, y2 in obstacles[layer]:
            if direction == "V":
                x1, y1, x2, y2 = y1, x1, y2, x2
            low = np.searchsorted(positions, y1 - grow + 1, "left")
            high = np.searchsorted(positions, y2 + grow - 1, "right")
            if low >= high:
                continue
            first = max(0, int(np.floor(x1 / GCELL - 1.5)) + 1)
            last = min(edges - 1, int(np.ceil(x2 / GCELL - 0.5)) - 1)
            if first <= last:
                blocked[low:high, first:last + 1] = True
        free = np.zeros((bands, edges), dtype=int)
        band = positions // GCELL
        for index, row in enumerate(band):
            if row < bands:
                free[row] += ~blocked[index]
        result[layer] = free
    return result, columns, rows


def read_routes(path, columns, rows):
    """Tracks used on each gcell edge, by layer, and the nets on each."""
    usage = {
        "met1": np.zeros((rows, columns - 1), dtype=int),
        "met3": np.zeros((rows, columns - 1), dtype=int),
        "met2": np.zeros((columns, rows - 1), dtype=int),
        "met4": np.zeros((columns, rows - 1), dtype=int),
    }
    nets = collections.defaultdict(list)
    name = None
    for line in path.open():
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            name = fields[0].replace("\\", "")
            continue
        if len(fields) != 6 or fields[2] != fields[5] or fields[2] not in usage:
            continue
        layer = fields[2]
        x1, x2 = sorted((int(fields[0]) // GCELL, int(fields[3]) // GCELL))
        y1, y2 = sorted((int(fields[1]) // GCELL, int(fields[4]) // GCELL))
        if layer in ("met1", "met3") and y1 == y2 and x1 != x2:
            usage[layer][y1, x1:x2] += 1
            for edge in range(x1, x2):
                nets[("H", y1, edge)].append(name)
        elif layer in ("met2", "met4") and x1 == x2 and y1 != y2:
            usage[layer][x1, y1:y2] += 1
            for edge in range(y1, y2):
                nets[("V", x1, edge)].append(name)
    if name is None:
        fail(f"no routes in {path}")
    return usage, nets


def read_router_report(path):
    text = path.read_text()
    pattern = (r"violation type: (Horizontal|Vertical) congestion\n\s*srcs:(.*?)\n\s*comment: capacity:(\d+) "
               r"usage:(\d+) congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\)")
    entries = []
    for direction, sources, cap, use, over, x, y in re.findall(pattern, text):
        column = int(round(float(x) * 1000 / GCELL))
        row = int(round(float(y) * 1000 / GCELL))
        entries.append((direction[0], column, row, int(cap), int(use), int(over),
                        [s.replace("net:", "").replace("\\", "") for s in sources.split()]))
    if text.count("violation type") != len(entries):
        fail(f"{path}: {text.count('violation type')} entries, {len(entries)} read")
    return entries


def read_table(log):
    lines = log.read_text().splitlines()
    for index, line in enumerate(lines):
        if "GRT-0096" in line:
            return lines[index + 1:index + 10]
    fail(f"no final congestion table in {log}")


class Plan:
    """Macro columns, each with its own rows, port-0 edges and the bands between them."""

    def __init__(self, macros):
        self.macros = macros
        lefts = sorted({box[0] for _, box, _ in macros})
        if len(lefts) != 3:
            fail(f"macros stand in {len(lefts)} columns, not 3")
        width = macros[0][1][2] - macros[0][1][0]
        self.columns = [(x, x + width) for x in lefts]
        # Each column's rows come from its own macros, south to north, so a
        # row C macro moved off the others' row still bounds its column's channel.
        self.rows = []
        for left in lefts:
            boxes = sorted(box for _, box, _ in macros if box[0] == left)
            if len(boxes) != 3:
                fail(f"column at x = {left / 1000:.2f} um holds {len(boxes)} macros, not 3")
            self.rows.append({name: (box[1], box[3]) for name, box in zip("CBA", sorted(boxes, key=lambda b: b[1]))})

    def port0_edges(self, orient):
        side = "west" if orient in ("R0", "MX") else "east"
        data = "south" if orient in ("R0", "MY") else "north"
        return side, data

    def neighbours(self, x):
        """Columns that bound the bus channel at x: its own, or those on each side."""
        inside = [index for index, (x1, x2) in enumerate(self.columns) if x1 <= x <= x2]
        if inside:
            return inside
        west = [index for index, (x1, x2) in enumerate(self.columns) if x2 < x]
        east = [index for index, (x1, x2) in enumerate(self.columns) if x1 > x]
        return ([west[-1]] if west else []) + ([east[0]] if east else [])

    def channel(self, x):
        """Bus channel at x, from the lowest row C top to the highest row B bottom of its columns."""
        columns = self.neighbours(x)
        return (min(self.rows[index]["C"][1] for index in columns),
                max(self.rows[index]["B"][0] for index in columns))

    def region(self, x, y):
        """Name of the place of a point given in database units."""
        near = 2 * GCELL
        for name, box, orient in self.macros:
            x1, y1, x2, y2 = box
            side, data = self.port0_edges(orient)
            label = name.split(".")[0].replace("u_", "") + " " + name.split(".")[1].replace("u_", "")
            if y1 <= y <= y2:
                if side == "west" and x1 - near <= x <= x1 or side == "east" and x2 <= x <= x2 + near:
                    return f"port-0 side edge of {label}"
                if x1 - near <= x <= x1 or x2 <= x <= x2 + near:
                    return f"port-1 side edge of {label}"
            if x1 <= x <= x2:
                if data == "south" and y1 - near <= y <= y1 or data == "north" and y2 <= y <= y2 + near:
                    return f"port-0 data edge of {label}"
                if y1 - near <= y <= y1 or y2 <= y <= y2 + near:
                    return f"port-1 data edge of {label}"
        low, high = self.channel(x)
        if low < y < high:
            return "bus channel " + self.along(x)
        return "north band, tie channels and south band " + self.along(x)

    def along(self, x):
        names = ["west of column 0", "at column 0", "between columns 0 and 1", "at column 1",
                 "between columns 1 and 2", "at column 2", "east of column 2"]
        edges = [self.columns[0][0], self.columns[0][1], self.columns[1][0], self.columns[1][1],
                 self.columns[2][0], self.columns[2][1]]
        return names[int(np.searchsorted(edges, x))]


class Nets:
    """What each net connects, through buffer and inverter chains."""

    CHAIN = re.compile(r"__(inv|buf|clkbuf|clkinv|dlygate|clkdlybuf4s\d+|bufbuf)_\d+$")

    def __init__(self, path):
        self.terms, self.kind, self.output, self.inputs = {}, {}, {}, collections.defaultdict(list)
        for line in path.open():
            name, kind, terms = (line.rstrip("\n").split("\t") + [""])[:3]
            name = name.replace("\\", "")
            parsed = [t.split("|") for t in terms.split()]
            self.terms[name], self.kind[name] = parsed, kind
            for inst, master, pin, io in parsed:
                if inst != "PORT" and io == "OUTPUT":
                    self.output[inst] = name
                elif inst != "PORT" and io == "INPUT":
                    self.inputs[inst].append(name)

    def source(self, net, depth=0):
        for inst, master, pin, io in self.terms.get(net, []):
            if inst == "PORT" and io == "INPUT":
                return ("port", pin, "port")
            if inst != "PORT" and io == "OUTPUT":
                if self.CHAIN.search(master) and depth < 80 and self.inputs[inst]:
                    return self.source(self.inputs[inst][0], depth + 1)
                return (inst, pin, master)
        return ("", "", "")

    def sinks(self, net, depth=0, found=None):
        found = [] if found is None else found
        for inst, master, pin, io in self.terms.get(net, []):
            if inst == "PORT" and io == "OUTPUT":
                found.append(("port", pin, "port"))
            elif inst != "PORT" and io == "INPUT":
                if self.CHAIN.search(master) and depth < 80 and inst in self.output:
                    self.sinks(self.output[inst], depth + 1, found)
                else:
                    found.append((inst, pin, master))
        return found

    def buffered(self, net):
        return any(io == "OUTPUT" and inst.startswith(("rebuffer", "load_slew", "split", "wire", "max_"))
                   for inst, master, pin, io in self.terms.get(net, []))

    def classify(self, net):
        source = self.source(net)
        sinks = self.sinks(net)
        ends = [source] + sinks
        if self.kind.get(net) == "CLOCK" or any(pin in ("CLK", "GCLK", "clk0", "clk1") for _, pin, _ in sinks) \
                or re.search(r"clkbuf|clkinv|dlclkp", source[2]):
            label = "clock"
        elif source[2].endswith("conb_1"):
            label = "tie"
        elif any(master.startswith("sky130_sram") for _, _, master in ends):
            label = "SRAM pin"
        elif source[0].startswith("u_pass") or net.startswith("pass_"):
            label = "pass-through bus"
        else:
            units = sorted({inst.split(".")[0] for inst, _, _ in ends if inst.startswith("u_")})
            label = "logic of " + ("+".join(units) if units else "unnamed cells")
        if self.buffered(net):
            label += ", repair buffer chain"
        return label


def write_png(image, path):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        print("usage: congestion_report.py DUMP_DIR PLAN_TCL RUN_NAME IMAGE")
        sys.exit(2)
    dump, plan_file, run, image_path = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], Path(sys.argv[4])
    for name in ("obstacles.txt", "segments.txt", "congestion.rpt", "nets.txt", "dump.log"):
        if not (dump / name).is_file():
            fail(f"missing {dump / name}")
    reserves = read_reserves(plan_file)
    die, tracks, obstacles, macros = read_obstacles(dump / "obstacles.txt")
    free, columns, rows = capacity(die, tracks, obstacles)
    cap = {layer: np.floor(free[layer] * (1.0 - reserves[layer])).astype(int) for layer in LAYERS}
    usage, edge_nets = read_routes(dump / "segments.txt", columns, rows)
    entries = read_router_report(dump / "congestion.rpt")
    plan = Plan(macros)
    nets = Nets(dump / "nets.txt")

    print(f"congestion_report: run {run}, first global route at the reserves "
          + ", ".join(f"{layer} {reserves[layer]:.2f}" for layer in LAYERS))
    print("congestion_report: the router's table")
    for line in read_table(dump / "dump.log"):
        print("  " + line)

    # Check the model against the router's own figures
    direction_layers = {"H": ("met1", "met3"), "V": ("met2", "met4")}

    def edge_figures(direction, column, row):
        first, second = direction_layers[direction]
        if direction == "H":
            index = (row, column)
        else:
            index = (column, row)
        return [(layer, int(usage[layer][index]), int(cap[layer][index])) for layer in (first, second)]

    used_match = sum(1 for d, c, r, capacity_sum, use, _, _ in entries
                     if sum(u for _, u, _ in edge_figures(d, c, r)) == use)
    cap_match = sum(1 for d, c, r, capacity_sum, use, _, _ in entries
                    if sum(k for _, _, k in edge_figures(d, c, r)) == capacity_sum)
    total = sum(over for *_, over, _ in entries)
    print(f"congestion_report: {len(entries)} overflowed gcell edges, {total} tracks over")
    print(f"congestion_report: usage by layer from the routes equals the router's on {used_match} of "
          f"{len(entries)} edges, and the capacity model its capacity on {cap_match}")

    # Overflow by place and the nets through it
    by_region = collections.defaultdict(lambda: [0, 0, collections.Counter(), collections.Counter()])
    listing = []
    for direction, column, row, capacity_sum, use, over, sources in entries:
        x = (column + 0.5) * GCELL
        y = (row + 0.5) * GCELL
        region = plan.region(x, y)
        figures = edge_figures(direction, column, row)
        entry = by_region[region]
        entry[0] += over
        entry[1] += 1
        for layer, used, free_tracks in figures:
            entry[3][layer] += max(0, used - free_tracks)
        for net in sources:
            entry[2][nets.classify(net)] += 1
        listing.append((region, direction, x / 1000, y / 1000, capacity_sum, use, over, figures))
    print("congestion_report: overflow by place")
    for region, (over, count, classes, layers) in sorted(by_region.items(), key=lambda item: -item[1][0]):
        layer_text = ", ".join(f"{layer} {value}" for layer, value in sorted(layers.items()) if value)
        print(f"  {over:4d} tracks on {count:3d} edges  {region}  (over the model's layer capacity: {layer_text or 'none'})")
    print("congestion_report: nets through the overflowed edges, by what they connect")
    for region, (over, count, classes, layers) in sorted(by_region.items(), key=lambda item: -item[1][0]):
        if over < 5:
            continue
        crossings = sum(classes.values())
        print(f"  {region} ({crossings} net crossings)")
        for label, value in classes.most_common(10):
            print(f"    {value:5d} {100.0 * value / crossings:5.1f}%  {label}")
    print("congestion_report: overflowed edges (direction, gcell lower left in um, router capacity and usage, "
          "usage/capacity by layer of the model)")
    for region, direction, x, y, capacity_sum, use, over, figures in sorted(listing):
        layer_text = "  ".join(f"{layer} {used}/{free_tracks}" for layer, used, free_tracks in figures)
        print(f"  {direction} {x - 3.45:8.1f} {y - 3.45:7.1f}  {capacity_sum:3d} {use:3d} +{over}  {layer_text}  {region}")

    # Horizontal demand across the bus channel
    # Each x sums the channel of its own column, or of the columns on each
    # side, from the gcell row above row C's top to the row under row B.
    print("congestion_report: horizontal demand/capacity summed over the bus channel (gcell rows at each x)")
    lines = [x_um * 1000 for x_um in range(100, die[0] // 1000 - 50, 100)]
    lines += [x1 + GCELL * 5 // 2 for x1, _ in plan.columns]
    for x in sorted(set(lines)):
        edge = int(x / GCELL)
        y1, y2 = plan.channel(x)
        low, high = y1 // GCELL + 1, y2 // GCELL
        parts = []
        for layer in ("met1", "met3"):
            parts.append(f"{layer} {usage[layer][low:high, edge].sum():4d}/{cap[layer][low:high, edge].sum():4d}")
        used = sum(usage[layer][low:high, edge].sum() for layer in ("met1", "met3"))
        tracks_left = sum(cap[layer][low:high, edge].sum() for layer in ("met1", "met3"))
        print(f"  x {x / 1000:7.1f}  rows {low:3d} to {high - 1:3d}  " + "  ".join(parts)
              + f"  {used:4d} of {tracks_left:4d}  {100.0 * used / max(tracks_left, 1):5.1f}%")

    # Rows at the west end of column 1, where the strip meets the channel
    # Demand and capacity on met1 and met3 of each gcell row, from the south
    # band to the channel, over the first 28 gcell edges inside the column.
    first = plan.columns[1][0] // GCELL + 1
    last = first + 28
    print(f"congestion_report: rows at the west end of column 1, x = {first * GCELL / 1000:.1f} to "
          f"{last * GCELL / 1000:.1f} um, met1+met3 demand/capacity (sum over the edges, least spare "
          f"of one edge, overflowed edges)")
    bottom_c, top_c = plan.rows[1]["C"]
    _, high = plan.channel(plan.columns[1][0] + GCELL)
    for row in range(10880 // GCELL, high // GCELL):
        if bottom_c // GCELL < row < top_c // GCELL:
            continue
        used = usage["met1"][row, first:last] + usage["met3"][row, first:last]
        tracks_left = cap["met1"][row, first:last] + cap["met3"][row, first:last]
        spare = tracks_left - used
        place = "south band" if row <= bottom_c // GCELL else "bus channel"
        print(f"  row {row:3d}  y {row * GCELL / 1000:7.1f}  {place:11s}  {used.sum():4d}/{tracks_left.sum():4d}"
              f"  least spare {spare.min():+3d}  over on {int((spare < 0).sum()):2d} edges  "
              f"at x = 1459 {used[211 - first] if 0 <= 211 - first < 28 else 0:2d}/"
              f"{tracks_left[211 - first] if 0 <= 211 - first < 28 else 0:2d}")

    # Move of ring 1's row C that the rows of the overflow call for
    # The rows are those that hold an overflowed edge at the corner and at
    # column 1 in the bus channel. The move must give them, at their worst
    # edge line of the window, the tracks that they lack, the tracks over and
    # the first global route's movement between runs kept free. The south
    # band under column 1 must then still hold all of its demand at that
    # line in the rows that it keeps, with the movement kept free too.
    bottom_row, top_row = bottom_c // GCELL, top_c // GCELL
    corner_first = first - 7
    channel_top = high // GCELL
    held = [entry for entry in entries if corner_first <= entry[1] < last and top_row <= entry[2] < channel_top]
    over = sum(entry[5] for entry in held)
    rows_held = sorted({entry[2] for entry in held}) or [top_row]
    spare_lines = [sum(int(cap[layer][row, edge] - usage[layer][row, edge]) for row in rows_held
                       for layer in ("met1", "met3")) for edge in range(first, last)]
    worst = int(np.argmin(spare_lines))
    edge = first + worst
    channel_rows = range(top_row + 1, channel_top)
    per_row = np.mean([sum(int(cap[layer][row, line]) for row in channel_rows for layer in ("met1", "met3"))
                       / len(channel_rows) for line in range(first, last)])
    need = over + MOVEMENT - spare_lines[worst]
    move = max(0, int(np.ceil(need / per_row)))
    print(f"congestion_report: row C move at column 1: {len(rows_held)} rows hold the {over} tracks over at the "
          f"corner and column 1 (rows {rows_held[0]} to {rows_held[-1]}, y = {rows_held[0] * GCELL / 1000:.1f} to "
          f"{(rows_held[-1] + 1) * GCELL / 1000:.1f} um), spare {spare_lines[worst]:+d} tracks in them at the worst "
          f"line x = {(edge + 1) * GCELL / 1000:.1f} um, {per_row:.1f} tracks per gcell row of the channel")
    verdict = "overflow predicted" if need > 0 else "no overflow predicted"
    print(f"congestion_report: row C move at column 1: {over} over + {MOVEMENT} kept free - ({spare_lines[worst]:+d}) "
          f"spare = {need} tracks short, {verdict}, move {move} gcell rows ({move * GCELL / 1000:.1f} um)")
    south_rows = range(10880 // GCELL + 1, bottom_row + 1)
    kept = range(south_rows.start, bottom_row + 1 - move)
    south_demand = sum(int(usage[layer][row, edge]) for row in south_rows for layer in ("met1", "met3"))
    kept_capacity = sum(int(cap[layer][row, edge]) for row in kept for layer in ("met1", "met3"))
    south = "holds" if kept_capacity >= south_demand + MOVEMENT else "does NOT hold"
    print(f"congestion_report: row C move at column 1: the south band's rows {kept.start} to {kept.stop - 1} keep "
          f"{kept_capacity} tracks at that line, which {south} its {south_demand} tracks of demand and {MOVEMENT} more")

    # Demand against the tracks that the reserves leave, strip by strip
    print("congestion_report: strips, vertical demand/capacity across each strip at the middle of each macro row")
    core_left, core_right = 10120, die[0] - 10180
    strips = {"west of column 0": (core_left, plan.columns[0][0]),
              "between columns 0 and 1": (plan.columns[0][1], plan.columns[1][0]),
              "between columns 1 and 2": (plan.columns[1][1], plan.columns[2][0]),
              "east of column 2": (plan.columns[2][1], core_right)}
    for strip, (x1, x2) in strips.items():
        first = -(-x1 // GCELL)
        last = x2 // GCELL
        parts = []
        for row_name in "ABC":
            y1, y2 = plan.rows[plan.neighbours((x1 + x2) // 2)[0]][row_name]
            edge = (y1 + y2) // 2 // GCELL
            for layer in ("met2", "met4"):
                parts.append(f"{row_name} {layer} {usage[layer][first:last, edge].sum()}/{cap[layer][first:last, edge].sum()}")
        print(f"  {strip} ({(x2 - x1) / 1000:.2f} um): " + ", ".join(parts))

    # Map of the worse direction in each gcell
    ratio = np.zeros((rows, columns))
    with np.errstate(divide="ignore", invalid="ignore"):
        horizontal = (usage["met1"] + usage["met3"]) / np.maximum(cap["met1"] + cap["met3"], 1)
        vertical = (usage["met2"] + usage["met4"]) / np.maximum(cap["met2"] + cap["met4"], 1)
    ratio[:, :columns - 1] = np.maximum(ratio[:, :columns - 1], horizontal)
    ratio[:rows - 1, :] = np.maximum(ratio[:rows - 1, :], vertical.T)
    scale = 3
    image = np.full((rows * scale, columns * scale, 3), 235, dtype=np.uint8)
    colours = [(0.6, (120, 200, 120)), (0.8, (230, 220, 0)), (0.9, (255, 150, 0))]
    for bound, colour in colours:
        mask = np.repeat(np.repeat(ratio[::-1] > bound, scale, axis=0), scale, axis=1)
        image[mask] = colour
    for direction, column, row, *_ in entries:
        top = (rows - 1 - row) * scale
        image[top:top + scale, column * scale:(column + 2) * scale] = (220, 0, 0)
    for _, (x1, y1, x2, y2), _ in macros:
        left, right = x1 * scale // GCELL, x2 * scale // GCELL
        top, bottom = (rows * scale) - y2 * scale // GCELL, (rows * scale) - y1 * scale // GCELL
        image[top:bottom, left] = image[top:bottom, right] = 0
        image[top, left:right] = image[bottom - 1, left:right] = 0
    image_path.parent.mkdir(parents=True, exist_ok=True)
    write_png(image, image_path)
    print(f"congestion_report: map in {image_path} (red: overflowed edges; orange, yellow, green: over 90, 80, "
          f"60% of the model's tracks)")
    print("congestion_report: done")


if __name__ == "__main__":
    main()
