#!/usr/bin/env python3
# Supply network current density

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
BIN = 20000
TOKEN = re.compile(r'"[^"]*"|#|[^\s"]+')


class CheckError(Exception):
    pass


def progress(message):
    print("current_density: %s" % message, flush=True)


def lef_tokens(path):
    tokens = []
    try:
        with open(path) as handle:
            for line in handle:
                for token in TOKEN.findall(line):
                    if token == "#":
                        break
                    tokens.append(token)
    except OSError as error:
        raise CheckError("cannot read %s (%s)" % (path, error.strerror))
    return tokens


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise CheckError("%s: expected a number, found '%s'" % (where, token)) from None


def block_end(tokens, index, name, path):
    while index + 1 < len(tokens):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index + 2
        index += 1
    raise CheckError("%s ends inside block %s" % (path, name))


# Technology LEF

class Tech:
    def __init__(self):
        self.order = []
        self.kind = {}
        self.limit = {}
        self.unread_limit = {}
        self.vias = {}

    def routing(self):
        return [name for name in self.order if self.kind[name] == "ROUTING"]

    def cuts_between(self, lower, upper):
        first, last = sorted((self.order.index(lower), self.order.index(upper)))
        return [name for name in self.order[first + 1:last] if self.kind[name] == "CUT"]


def read_lef_layer(tokens, start, end, tech, name):
    kind = None
    for index in range(start, end):
        token = tokens[index]
        if token == "TYPE":
            kind = tokens[index + 1]
        elif token == "DCCURRENTDENSITY" and tokens[index + 1] == "AVERAGE":
            value = tokens[index + 2]
            try:
                tech.limit[name] = float(value)
            except ValueError:
                # Only the single value form is read. A table by width or cut area fails the check.
                tech.unread_limit[name] = "DCCURRENTDENSITY AVERAGE given as a table, which is not read"
    tech.order.append(name)
    tech.kind[name] = kind


def read_lef_via(tokens, start, end):
    layer = None
    counts = {}
    layers = None
    rowcol = (1, 1)
    for index in range(start, end):
        token = tokens[index]
        if token == "LAYER":
            layer = tokens[index + 1]
            counts.setdefault(layer, 0)
        elif token in ("RECT", "POLYGON") and layer is not None:
            counts[layer] += 1
        elif token == "LAYERS":
            layers = tokens[index + 1:index + 4]
        elif token == "ROWCOL":
            rowcol = (int(tokens[index + 1]), int(tokens[index + 2]))
    if layers:
        return {layers[1]: rowcol[0] * rowcol[1]}
    return counts


def read_tech_lef(path):
    tech = Tech()
    tokens = lef_tokens(path)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name, path)
            if token == "LAYER":
                read_lef_layer(tokens, index + 2, end, tech, name)
            elif token == "VIA":
                tech.vias[name] = read_lef_via(tokens, index + 2, end)
            index = end
        elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index = block_end(tokens, index + 1, token, path)
        else:
            index += 1
    if not tech.routing():
        raise CheckError("%s holds no routing layer" % path)
    return tech


# Macro LEF pins

def read_macro_lef(path):
    macros = {}
    tokens = lef_tokens(path)
    index = 0
    while index < len(tokens):
        if tokens[index] != "MACRO":
            index += 1
            continue
        name = tokens[index + 1]
        end = block_end(tokens, index + 2, name, path)
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
        index += 2
        while index < end:
            token = tokens[index]
            if token == "SIZE":
                macro["size"] = (number(tokens[index + 1], path), number(tokens[index + 3], path))
                index += 4
            elif token == "ORIGIN":
                macro["origin"] = (number(tokens[index + 1], path), number(tokens[index + 2], path))
                index += 3
            elif token == "PIN":
                pin_end = block_end(tokens, index + 2, tokens[index + 1], path)
                pin = read_macro_pin(tokens, index + 2, pin_end, path)
                macro["pins"][tokens[index + 1]] = pin
                index = pin_end
            elif token == "OBS":
                index = tokens.index("END", index)
            else:
                index += 1
        if macro["size"] is None:
            raise CheckError("%s: MACRO %s has no SIZE" % (path, name))
        macros[name] = macro
        index = end
    return macros


def read_macro_pin(tokens, start, end, path):
    pin = {"use": None, "rects": []}
    layer = None
    index = start
    while index < end:
        token = tokens[index]
        if token == "USE":
            pin["use"] = tokens[index + 1]
        elif token == "LAYER":
            layer = tokens[index + 1]
        elif token == "RECT":
            index += 1
            if tokens[index] == "MASK":
                index += 2
            pin["rects"].append((layer, [number(value, path) for value in tokens[index:index + 4]]))
            index += 4
            continue
        index += 1
    return pin


def place_point(x, y, orient, width, height):
    return {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
        "E": (y, width - x), "W": (height - y, x),
        "FE": (y, x), "FW": (height - y, width - x),
    }[orient]


# Layout DEF

def def_statements(path, sections):
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError("cannot read %s (%s)" % (path, error.strerror))
    with handle:
        for line_number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    yield "UNITS", words, line_number
                elif words[0] in sections:
                    section = words[0]
                continue
            words = line.split()
            if words[:2] == ["END", section]:
                if statement:
                    raise CheckError("%s:%d: unterminated statement in %s" % (path, line_number, section))
                yield "END", [section], line_number
                section = None
                continue
            for word in words:
                if word == ";":
                    yield section, statement, line_number
                    statement = []
                else:
                    statement.append(word)
    if section is not None:
        raise CheckError("%s ends inside section %s" % (path, section))


class Layout:
    def __init__(self):
        self.dbu = None
        self.vias = {}
        self.components = []
        self.nets = {}
        self.wires = defaultdict(list)
        self.placed_vias = defaultdict(list)
        self.polygons = 0
        self.sections = set()


def read_def_via(words, where):
    name = words[1]
    rule = {}
    counts = defaultdict(int)
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 1
            continue
        if word == "LAYERS":
            rule["layers"] = words[index + 1:index + 4]
            index += 4
        elif word == "ROWCOL":
            rule["rowcol"] = (int(words[index + 1]), int(words[index + 2]))
            index += 3
        elif word == "ORIGIN":
            rule["origin"] = (int(words[index + 1]), int(words[index + 2]))
            index += 3
        elif word == "PATTERN":
            rule["pattern"] = words[index + 1]
            index += 2
        elif word in ("RECT", "POLYGON"):
            counts[words[index + 1]] += 1
            index += 2
        else:
            index += 1
    via = {"origin": rule.get("origin", (0, 0))}
    if "layers" in rule:
        rows, columns = rule.get("rowcol", (1, 1))
        via["cuts"] = {rule["layers"][1]: rows * columns}
        if "pattern" in rule:
            # A cut pattern leaves out cuts. Count it as unknown so that a via using it fails.
            via["cuts"] = {rule["layers"][1]: None}
    else:
        via["cuts"] = dict(counts)
    return name, via


def read_special_net(words, layout, tech, where):
    name = words[1]
    net = {"use": None, "pins": set()}
    layout.nets[name] = net
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        if close - index >= 3:
            net["pins"].add((words[index + 1], words[index + 2]))
        index = close + 1
    while index < len(words):
        word = words[index]
        if word != "+" and word != "NEW":
            raise CheckError("%s: special net %s: unexpected '%s'" % (where, name, word))
        word = words[index + 1] if word == "+" else "NEW"
        index += 2 if words[index] == "+" else 1
        if word == "USE":
            net["use"] = words[index]
            index += 1
        elif word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            if word == "SHIELD":
                index += 1
            index = read_route(words, index, name, layout, tech, where)
        elif word == "RECT":
            layer = words[index]
            if words[index + 1] == "+" and words[index + 2] == "MASK":
                index += 3
            x1, y1 = int(words[index + 2]), int(words[index + 3])
            x2, y2 = int(words[index + 6]), int(words[index + 7])
            add_rect(layout, name, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), "rect")
            index += 9
        elif word == "POLYGON":
            layout.polygons += 1
            index += 1
            while index < len(words) and words[index] not in ("+", "NEW"):
                index += 1
        else:
            index += 1
            while index < len(words) and words[index] not in ("+", "NEW"):
                index += 1
    return name


def read_route(words, index, net, layout, tech, where):
    layer = words[index]
    width = int(words[index + 1])
    index += 2
    points = []
    shape = "wire"
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if words[index + 1] == "STYLE":
                raise CheckError("%s: special net %s uses a STYLE, which is not read" % (where, net))
            if words[index + 1] == "SHAPE":
                shape = words[index + 2].lower()
            index += 3
        elif word == "MASK":
            index += 2
        elif word == "(":
            close = words.index(")", index)
            x = words[index + 1]
            y = words[index + 2]
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            extension = int(words[index + 3]) if close - index == 4 else 0
            points.append((x, y, extension))
            index = close + 1
        elif word in ("+", "NEW"):
            break
        else:
            if not points:
                raise CheckError("%s: special net %s: via %s without a point" % (where, net, word))
            x, y = points[-1][:2]
            repeat = (1, 1, 0, 0)
            index += 1
            if index < len(words) and words[index] == "DO":
                repeat = (int(words[index + 1]), int(words[index + 3]),
                          int(words[index + 5]), int(words[index + 6]))
                index += 7
            for column in range(repeat[0]):
                for row in range(repeat[1]):
                    add_via(layout, tech, net, word, x + column * repeat[2], y + row * repeat[3], where)
    for first, second in zip(points, points[1:]):
        add_path(layout, net, layer, width, first, second, shape, where)
    return index


def add_rect(layout, net, layer, x1, y1, x2, y2, kind):
    layout.wires[(net, layer)].append((x1, y1, x2, y2, kind))


def add_path(layout, net, layer, width, first, second, shape, where):
    (x1, y1, e1), (x2, y2, e2) = first, second
    half = width // 2
    if y1 == y2:
        if x1 > x2:
            (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
        add_rect(layout, net, layer, x1 - e1, y1 - half, x2 + e2, y1 + width - half, shape)
    elif x1 == x2:
        if y1 > y2:
            (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
        add_rect(layout, net, layer, x1 - half, y1 - e1, x1 + width - half, y2 + e2, shape)
    else:
        raise CheckError("%s: special net %s has a diagonal %s path, which is not read" % (where, net, layer))


def add_via(layout, tech, net, name, x, y, where):
    if name in layout.vias:
        via = layout.vias[name]
        cuts = via["cuts"]
        x += via["origin"][0]
        y += via["origin"][1]
    elif name in tech.vias:
        cuts = tech.vias[name]
    else:
        raise CheckError("%s: special net %s uses via %s, defined neither in the DEF nor in the LEF" % (where, net, name))
    for layer, count in cuts.items():
        if tech.kind.get(layer) == "CUT":
            layout.placed_vias[(net, layer)].append((x, y, count, name))


def read_def(path, tech, macros):
    layout = Layout()
    for section, words, line_number in def_statements(path, ("VIAS", "COMPONENTS", "SPECIALNETS")):
        where = "%s:%d" % (path, line_number)
        if section == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"]:
                raise CheckError("%s: unexpected UNITS line" % where)
            layout.dbu = int(words[3])
        elif section == "END":
            layout.sections.add(words[0])
        elif not words or words[0] != "-":
            raise CheckError("%s: statement in %s does not begin with '-'" % (where, section))
        elif section == "VIAS":
            name, via = read_def_via(words, where)
            layout.vias[name] = via
        elif section == "COMPONENTS":
            if words[2] in macros:
                layout.components.append(read_component(words, where))
        elif section == "SPECIALNETS":
            read_special_net(words, layout, tech, where)
    if layout.dbu is None:
        raise CheckError("%s has no UNITS DISTANCE MICRONS line" % path)
    if "SPECIALNETS" not in layout.sections:
        raise CheckError("%s has no SPECIALNETS section" % path)
    if macros and "COMPONENTS" not in layout.sections:
        raise CheckError("%s has no COMPONENTS section" % path)
    return layout


def read_component(words, where):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            orient = words[index + 5]
            if orient not in ORIENTS:
                raise CheckError("%s: component %s has orientation %s" % (where, words[1], orient))
            return words[1], words[2], int(words[index + 2]), int(words[index + 3]), orient
    raise CheckError("%s: macro %s is not placed" % (where, words[1]))


def add_macro_pins(layout, macros):
    added = 0
    for instance, master, x, y, orient in layout.components:
        macro = macros[master]
        width = round(macro["size"][0] * layout.dbu)
        height = round(macro["size"][1] * layout.dbu)
        origin_x = round(macro["origin"][0] * layout.dbu)
        origin_y = round(macro["origin"][1] * layout.dbu)
        for pin_name, pin in macro["pins"].items():
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            nets = [name for name, net in layout.nets.items()
                    if (instance, pin_name) in net["pins"] or ("*", pin_name) in net["pins"]]
            if len(nets) != 1:
                continue
            for layer, box in pin["rects"]:
                corners = [place_point(round(bx * layout.dbu) + origin_x, round(by * layout.dbu) + origin_y,
                                       orient, width, height)
                           for bx, by in ((box[0], box[1]), (box[2], box[3]))]
                xs = sorted(corner[0] + x for corner in corners)
                ys = sorted(corner[1] + y for corner in corners)
                add_rect(layout, nets[0], layer, xs[0], ys[0], xs[1], ys[1], "%s pin %s" % (instance, pin_name))
                added += 1
    return added


# Spatial lookup

class Grid:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, item, x1, y1, x2, y2):
        for ix in range(x1 // BIN, x2 // BIN + 1):
            for iy in range(y1 // BIN, y2 // BIN + 1):
                self.bins[(ix, iy)].append(item)

    def query(self, x1, y1, x2, y2):
        found = {}
        for ix in range(x1 // BIN, x2 // BIN + 1):
            for iy in range(y1 // BIN, y2 // BIN + 1):
                for item in self.bins.get((ix, iy), ()):
                    found[id(item)] = item
        return found.values()


def segment_width(grid, x1, y1, x2, y2):
    # Take the widest shape under every piece of the segment, then the narrowest piece.
    horizontal = y1 == y2
    low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
    spans = []
    for rect in grid.query(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)):
        rx1, ry1, rx2, ry2, kind = rect
        if horizontal:
            if ry1 <= y1 <= ry2 and rx1 <= high and rx2 >= low:
                spans.append((max(rx1, low), min(rx2, high), ry2 - ry1, kind))
        elif rx1 <= x1 <= rx2 and ry1 <= high and ry2 >= low:
            spans.append((max(ry1, low), min(ry2, high), rx2 - rx1, kind))
    if not spans:
        return None
    if low == high:
        return max(span[2:] for span in spans)
    edges = sorted({low, high} | {span[0] for span in spans} | {span[1] for span in spans})
    narrowest = None
    for start, end in zip(edges, edges[1:]):
        if start < low or end > high or start == end:
            continue
        covering = [span[2:] for span in spans if span[0] <= start and span[1] >= end]
        if not covering:
            return None
        widest = max(covering)
        if narrowest is None or widest[0] < narrowest[0]:
            narrowest = widest
    return narrowest


# Sign-off current files

def read_currents(path, tech, dbu):
    if not os.path.isfile(path):
        raise CheckError("missing current file %s" % path)
    rows = []
    routing = set(tech.routing())
    with open(path) as handle:
        header = handle.readline().rstrip("\r\n")
        if not header:
            raise CheckError("empty current file %s" % path)
        if [field.strip() for field in header.split(",")] != HEADER:
            raise CheckError("%s:1: unexpected header '%s'" % (path, header))
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\r\n").split(",")
            if len(fields) != 7:
                raise CheckError("%s:%d: line does not parse, %d fields instead of 7" % (path, line_number, len(fields)))
            try:
                values = [float(field) for field in fields[1:3] + fields[4:7]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise CheckError("%s:%d: line does not parse: %s" % (path, line_number, line.strip())) from None
            layers = fields[0].strip(), fields[3].strip()
            for layer in layers:
                if layer not in routing:
                    raise CheckError("%s:%d: layer %s is no routing layer of the technology LEF" % (path, line_number, layer))
            rows.append((layers[0], round(values[0] * dbu), round(values[1] * dbu),
                         layers[1], round(values[2] * dbu), round(values[3] * dbu), abs(values[4]), line_number))
    if not rows:
        raise CheckError("current file %s holds no rows" % path)
    return rows


def read_log_summary(path):
    if not os.path.isfile(path):
        return None
    summary = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(Number of resistors|Maximum current)\s*:\s*(\S+)", line)
            if match:
                summary[match.group(1)] = float(match.group(2))
    return summary


# Judgement

class Worst:
    def __init__(self, layer, kind, limit):
        self.layer = layer
        self.kind = kind
        self.limit = limit
        self.judged = 0
        self.over = 0
        self.ratio = -1.0
        self.place = None
        self.sizes = Counter()
        self.noun = "segments" if kind == "wire" else "vias"

    def judge(self, ratio, place):
        self.judged += 1
        self.sizes[place[4]] += 1
        if ratio > 1.0:
            self.over += 1
        if ratio > self.ratio:
            self.ratio = ratio
            self.place = place


class Result:
    def __init__(self, tech):
        self.tech = tech
        self.worst = {}
        self.bounds = {}
        for name in tech.order:
            if tech.kind[name] in ("ROUTING", "CUT"):
                kind = "wire" if tech.kind[name] == "ROUTING" else "cut"
                self.worst[name] = Worst(name, kind, tech.limit.get(name))
        self.unmatched = defaultdict(list)
        self.problems = []
        self.notes = []
        self.shared_vias = 0
        self.ambiguous_vias = 0
        self.rows = {}


def index_layout(layout):
    wire_grids = {}
    for key, rects in layout.wires.items():
        grid = Grid()
        for rect in rects:
            grid.add(rect, *rect[:4])
        wire_grids[key] = grid
    via_grids = {}
    for key, vias in layout.placed_vias.items():
        grid = Grid()
        for via in vias:
            grid.add(via, via[0], via[1], via[0], via[1])
        via_grids[key] = grid
    return wire_grids, via_grids


def judge_wire(result, net, row, grid, dbu):
    layer, x0, y0, _, x1, y1, current, line_number = row
    found = None
    if grid is not None and (x0 == x1 or y0 == y1):
        found = segment_width(grid, x0, y0, x1, y1)
    if not found or not found[0]:
        result.unmatched[layer].append("%s line %d (%s %.3f %.3f to %.3f %.3f)"
                                       % (net, line_number, layer, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))
        return
    width, shape = found[0] / dbu, found[1]
    ratio = current * 1000 / width / result.tech.limit[layer]
    result.worst[layer].judge(ratio, (net, (x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu, current, width, shape))


def collect_via(result, net, row, via_grids, via_currents, dbu):
    layer0, x0, y0, layer1, x1, y1, current, line_number = row
    low_x, high_x = min(x0, x1), max(x0, x1)
    low_y, high_y = min(y0, y1), max(y0, y1)

    # Find, for every cut layer the row crosses, the via of that layer inside the span of its two nodes
    for cut in result.tech.cuts_between(layer0, layer1):
        grid = via_grids.get((net, cut))
        found = [] if grid is None else [
            via for via in grid.query(low_x, low_y, high_x, high_y)
            if low_x <= via[0] <= high_x and low_y <= via[1] <= high_y]
        if not found:
            result.unmatched[cut].append("%s line %d (%s %.3f %.3f to %s %.3f %.3f)"
                                         % (net, line_number, layer0, x0 / dbu, y0 / dbu, layer1, x1 / dbu, y1 / dbu))
            continue

        # Take the via with the fewest cuts when a span holds several, to stay on the safe side
        if len(found) > 1:
            result.ambiguous_vias += 1
        via = min(found, key=lambda item: (item[2] is not None, item[2] or 0))
        key = (cut, via[0], via[1], via[3])
        if key in via_currents:
            result.shared_vias += 1
            via_currents[key][0] += current
        else:
            via_currents[key] = [current, via[2]]


def judge_vias(result, net, via_currents, dbu):
    for (cut, x, y, name), (current, cuts) in via_currents.items():
        if not cuts:
            result.problems.append("%s: via %s at (%.3f, %.3f) has no countable cut on %s"
                                   % (net, name, x / dbu, y / dbu, cut))
            continue
        if cut in result.tech.limit:
            limit = result.tech.limit[cut]
            result.worst[cut].judge(current * 1000 / cuts / limit, (net, x / dbu, y / dbu, current, cuts, name))


def bound_source_layer(result, net, layer, grid, via_currents, dbu):
    # A layer that the sign-off model holds at the supply voltage carries no current in the files.
    # Bound each of its shapes by the sum of the cut currents under it, as if it were fed from one end.
    tech = result.tech
    position = tech.order.index(layer)
    neighbours = set(tech.order[max(position - 1, 0):position + 2]) - {layer}
    totals = {}
    for (cut, x, y, name), (current, cuts) in via_currents.items():
        if cut not in neighbours:
            continue
        under = [rect for rect in grid.query(x, y, x, y) if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
        if not under:
            result.unmatched[layer].append("%s %s via at (%.3f, %.3f) on no %s shape" % (net, cut, x / dbu, y / dbu, layer))
            continue
        rect = max(under, key=lambda item: max(item[2] - item[0], item[3] - item[1]))
        totals.setdefault(id(rect), [rect, 0.0])[1] += current
    entry = result.bounds.setdefault(layer, Worst(layer + " bound", "wire", tech.limit.get(layer)))
    entry.noun = "shapes"
    for rect, current in totals.values():
        width = min(rect[2] - rect[0], rect[3] - rect[1]) / dbu
        entry.judge(current * 1000 / width / tech.limit[layer],
                    (net, (rect[0] + rect[2]) / 2 / dbu, (rect[1] + rect[3]) / 2 / dbu, current, width, rect[4]))


def check_log(result, net, path, rows):
    log = read_log_summary(path)
    if log is None:
        result.notes.append("%s: no sign-off log, so the row count was not compared" % net)
        return
    resistors = log.get("Number of resistors")
    if resistors is not None and int(resistors) != len(rows):
        result.problems.append("%s: %d rows, but the sign-off log counts %d resistors" % (net, len(rows), int(resistors)))
    largest = log.get("Maximum current")
    top = max(row[6] for row in rows)
    if largest is not None and abs(top - largest) > 0.01 * largest:
        result.problems.append("%s: largest current %.3e A, but the sign-off log gives %.3e A" % (net, top, largest))


def check(arguments):
    progress("reading technology LEF %s" % arguments.tech_lef)
    tech = read_tech_lef(arguments.tech_lef)
    limits = ", ".join("%s %g" % (name, tech.limit[name]) for name in tech.order if name in tech.limit)
    progress("limits (mA/um for wires, mA per cut): %s" % limits)
    macros = {}
    for path in arguments.macro_lef:
        progress("reading macro LEF %s" % path)
        macros.update(read_macro_lef(path))

    progress("reading DEF %s" % arguments.layout)
    layout = read_def(arguments.layout, tech, macros)
    dbu = layout.dbu
    pins = add_macro_pins(layout, macros)
    supplies = [name for name, net in layout.nets.items() if net["use"] in ("POWER", "GROUND")]
    if not supplies:
        raise CheckError("%s has no special net of use POWER or GROUND" % arguments.layout)
    shapes = sum(len(items) for items in layout.wires.values()) - pins
    vias = sum(len(items) for items in layout.placed_vias.values())
    progress("DEF: supply nets %s, %d special wires, %d placed vias, %d macro pin shapes on %d macros"
             % (" ".join(supplies), shapes, vias, pins, len(layout.components)))
    wire_grids, via_grids = index_layout(layout)
    result = Result(tech)
    result.macro_lefs = len(arguments.macro_lef)
    if layout.polygons:
        result.notes.append("%d special net polygons were not read, and a row on one is unmatched" % layout.polygons)

    for net in supplies:
        path = os.path.join(arguments.run, "ir", "%s.current.csv" % net)
        progress("reading %s" % path)
        rows = read_currents(path, tech, dbu)
        result.rows[net] = len(rows)
        check_log(result, net, os.path.join(arguments.run, "ir", "%s.log" % net), rows)

        # Name every layer with current but no limit
        used = set()
        for row in rows:
            used.update((row[0], row[3]))
            if row[0] != row[3]:
                used.update(tech.cuts_between(row[0], row[3]))
        for layer in sorted(used - set(tech.limit), key=tech.order.index):
            reason = tech.unread_limit.get(layer, "has no DCCURRENTDENSITY AVERAGE in the technology LEF")
            result.problems.append("%s: layer %s carries current but %s" % (net, layer, reason))

        progress("judging %d rows of %s" % (len(rows), net))
        largest = max(row[6] for row in rows)
        layer_largest = defaultdict(float)
        via_currents = {}
        for row in rows:
            if row[0] != row[3]:
                collect_via(result, net, row, via_grids, via_currents, dbu)
                continue
            layer_largest[row[0]] = max(layer_largest[row[0]], row[6])
            if row[0] in tech.limit:
                judge_wire(result, net, row, wire_grids.get((net, row[0])), dbu)
        judge_vias(result, net, via_currents, dbu)

        # Count the vias of the DEF that no row reached
        placed = {(cut, via[0], via[1], via[3]) for (owner, cut), vias in layout.placed_vias.items()
                  if owner == net for via in vias}
        missed = placed - set(via_currents)
        if missed:
            cut, x, y, name = min(missed)
            result.problems.append("%s: %d vias of the DEF have no row in the current file, first %s %s at (%.3f, %.3f)"
                                   % (net, len(missed), cut, name, x / dbu, y / dbu))

        # Take a layer whose largest current is below a millionth of the file's for a source
        for layer, top in layer_largest.items():
            if top < 1e-6 * largest and layer in tech.limit:
                result.notes.append("%s: the largest %s current is %.1e A against %.1e A in the file, so %s is a "
                                    "source in the sign-off model, and its bound is given instead"
                                    % (net, layer, top, largest, layer))
                bound_source_layer(result, net, layer, wire_grids[(net, layer)], via_currents, dbu)
        progress("%s: %d wire rows, %d via rows, %d vias" % (
            net, sum(1 for row in rows if row[0] == row[3]), sum(1 for row in rows if row[0] != row[3]),
            len(via_currents)))
    return result


# Report

def print_row(name, entry):
    unit = "mA/um" if entry.kind == "wire" else "mA/cut"
    limit = "%g %s" % (entry.limit, unit) if entry.limit is not None else "none"
    if not entry.judged:
        print("%-11s %-4s %-13s %8d %6s  %s" % (name, entry.kind, limit, 0, "-", "no rows"))
        return
    net, x, y, current, size, shape = entry.place
    size_text = "%.3f um" % size if entry.kind == "wire" else "%d" % size
    print("%-11s %-4s %-13s %8d %6d %8.4f %10.4f %10s  %-4s %9.3f %9.3f  %s" % (
        name, entry.kind, limit, entry.judged, entry.over, entry.ratio, current * 1000, size_text, net, x, y, shape))


def report(result):
    tech = result.tech
    print()
    print("%-11s %-4s %-13s %8s %6s %8s %10s %10s  %-4s %9s %9s  %s" % (
        "layer", "kind", "limit", "judged", "over", "ratio", "mA", "width/cuts", "net", "x um", "y um", "shape"))
    for name in tech.order:
        if name in result.worst:
            print_row(name, result.worst[name])
    for name, entry in result.bounds.items():
        print_row(entry.layer, entry)
    print()
    print("widths and cut counts judged:")
    for name in tech.order:
        entry = result.worst.get(name)
        if entry and entry.judged:
            sizes = sorted(entry.sizes.items())
            text = ", ".join(("%.3f um x %d" if entry.kind == "wire" else "%d cuts x %d") % item for item in sizes)
            print("  %s: %s" % (name, text))
    print("rows read: %s" % ", ".join("%s %d" % item for item in result.rows.items()))
    print("vias carrying several rows (currents summed): %d" % result.shared_vias)
    print("spans holding more than one via of a cut layer: %d" % result.ambiguous_vias)
    total = sum(len(items) for items in result.unmatched.values())
    print("unmatched rows: %d" % total)
    for layer in sorted(result.unmatched, key=tech.order.index):
        items = result.unmatched[layer]
        print("  %s: %d, first: %s" % (layer, len(items), "; ".join(items[:3])))
    for note in result.notes:
        print("note: %s" % note)

    failures = list(result.problems)
    if total:
        hint = "" if result.macro_lefs else " (rows on macro supply pins need the macro LEF)"
        failures.append("%d rows match no shape or via in the DEF%s" % (total, hint))
    for entry in list(result.worst.values()) + list(result.bounds.values()):
        if entry.over:
            failures.append("%s: %d %s over the limit, worst ratio %.3f on %s at (%.3f, %.3f)" % (
                entry.layer, entry.over, entry.noun,
                entry.ratio, entry.place[0], entry.place[1], entry.place[2]))
    if not any(entry.judged for entry in result.worst.values()):
        failures.append("no row was judged")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Current density of the supply network against the LEF limits")
    parser.add_argument("run", help="sign-off output folder, holding ir/NET.current.csv")
    parser.add_argument("layout", help="layout DEF")
    parser.add_argument("tech_lef", help="technology LEF")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF of a macro whose supply pins carry current in the files")
    arguments = parser.parse_args()

    try:
        failures = report(check(arguments))
    except CheckError as error:
        print("current_density: %s" % error)
        print("CURRENT DENSITY FAIL")
        return 1
    for failure in failures:
        print("current_density: FAIL %s" % failure)
    print("CURRENT DENSITY %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
