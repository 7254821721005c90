#!/usr/bin/env python3
# Recovery and removal report

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

REQUIRED_CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
OPTIONAL_CORNERS = ["tt_025C_1v80"]
MODES = ["func", "shift"]
KINDS = ["recovery", "removal"]
RESET_PINS = ["core_rst_n", "drstn_0", "drstn_1", "drstn_2"]
RESET_SYNC_MODULE = "skb_rst_sync"
DATA_SYNC_MODULE = "skb_sync"
TOP = "kowloon_skb"

RECORD_KINDS = {
    "call", "cell", "cell_arc", "clock", "derived", "diode", "end", "loaded",
    "macro_pin", "nearest", "origin", "port", "reference", "register", "sdc",
    "sink", "slack", "width", "worst",
}
CHECK_KINDS = {"setup", "hold", "recovery", "removal", "output setup", "output hold"}

NUMBER = r"-?\d+(?:\.\d+)?"
PHRASES = [
    r"clock \S+ \((?:rise|fall) edge\)",
    r"clock source latency",
    r"clock network delay \((?:ideal|propagated)\)",
    r"clock uncertainty",
    r"clock reconvergence pessimism",
    r"input external delay",
    r"output external delay",
    r"library (?:setup|hold|recovery|removal) time",
    r"data (?:arrival|required) time",
    r"max_delay",
    r"min_delay",
    r"slack \((?:MET|VIOLATED)\)",
]
PHRASE_ROW = re.compile(r"^\s+(%s)(?:\s+(%s))?(?:\s+[v^])?\s+(%s)$" % (NUMBER, NUMBER, "|".join(PHRASES)))
PIN_ROW = re.compile(
    r"^\s+(?:(\d+)\s+(%s)\s+)?(%s)\s+(%s)\s+(%s)\s+([v^])\s+(\S+) \((in|out|sky130\w+)\)$"
    % (NUMBER, NUMBER, NUMBER, NUMBER))
POINT_ROW = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \(([^()]+)\))?$")
DETAIL_ROW = re.compile(r"^\s+\(([^()]+)\)$")
CHECK_DETAIL = re.compile(r"^(recovery|removal|setup|hold) check against (?:rising|falling)-edge clock (\S+)$")


class ReportError(Exception):
    pass


def fail(message):
    print("recovery_report: %s" % message, file=sys.stderr)
    print("RECOVERY REPORT FAIL")
    sys.exit(1)


def register_of(pin):
    # Drop the pin and the synthesis suffix of the cell name.
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    return name.split("$", 1)[0]


def pin_of(pin):
    return pin.rsplit("/", 1)[1] if "/" in pin else ""


def instance_of(register):
    # Instance path of the module that holds a register.
    return register.rsplit(".", 1)[0] if "." in register else ""


# RTL hierarchy

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


INSTANCE = re.compile(
    r"\b([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?([A-Za-z_]\w*)\s*\(\s*(\..*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")
PORT = re.compile(r"\b(?:input|output|inout)\s+(?:wire|logic|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)*([A-Za-z_]\w*)")


def read_rtl(rtl_dir):
    file_list = os.path.join(rtl_dir, "files.f")
    if not os.path.isfile(file_list):
        raise ReportError("missing RTL file list %s" % file_list)
    modules = {}
    with open(file_list) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    for name in names:
        path = os.path.join(os.path.dirname(rtl_dir), name) if not os.path.isabs(name) else name
        if not os.path.isfile(path):
            path = os.path.join(rtl_dir, os.path.basename(name))
        if not os.path.isfile(path):
            raise ReportError("missing RTL file %s" % name)
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            body = match.group(2)
            instances = {}
            for instance in INSTANCE.finditer(body):
                kind, label, connections = instance.groups()
                instances[label] = (kind, dict(
                    (port, expression.strip()) for port, expression in CONNECTION.findall(connections)))
            modules[match.group(1)] = {"ports": set(PORT.findall(body)), "instances": instances}
    if TOP not in modules:
        raise ReportError("module %s not found in the RTL" % TOP)
    return modules


def walk_instances(modules, module=TOP, prefix=""):
    for label, (kind, connections) in modules[module]["instances"].items():
        path = prefix + label
        yield path, kind
        if kind in modules:
            yield from walk_instances(modules, kind, path + ".")


def trace_to_pin(modules, path, port):
    # Follow an instance input up the hierarchy to a top-level pin.
    labels = path.split(".")
    chain = [TOP]
    for label in labels:
        entry = modules.get(chain[-1], {}).get("instances", {}).get(label)
        if entry is None:
            return None
        chain.append(entry[0])
    for depth in range(len(labels), 0, -1):
        parent = chain[depth - 1]
        connections = modules[parent]["instances"][labels[depth - 1]][1]
        expression = re.sub(r"\s+", "", connections.get(port, "")).lstrip("~!")
        if not re.fullmatch(r"[A-Za-z_]\w*", expression):
            return None
        if expression not in modules[parent]["ports"]:
            return None
        port = expression
    return port


def reset_structure(modules):
    releases = {}
    samplers = {}
    for path, kind in walk_instances(modules):
        if kind == RESET_SYNC_MODULE:
            pin = trace_to_pin(modules, path, "rst_in_n")
            if pin is None:
                raise ReportError("reset synchronizer %s: its reset input reaches no pin" % path)
            releases[path] = pin
        elif kind == DATA_SYNC_MODULE:
            pin = trace_to_pin(modules, path, "d")
            if pin in RESET_PINS:
                samplers[path] = pin
    for pin in RESET_PINS:
        if pin not in releases.values() and pin not in samplers.values():
            raise ReportError("reset pin %s reaches no synchronizer in the RTL" % pin)
    return releases, samplers


# Timing reports

def read_table(path):
    checks = []
    sinks = {}
    cells = {}
    case_analysis = {}
    bounds = []
    hold_cuts = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = "%s:%d" % (path, number)
            line = line.rstrip("\n")
            fields = line.split("\t")
            kind = fields[0]
            if ended or kind not in RECORD_KINDS:
                raise ReportError("%s: cannot parse %r" % (where, line[:80]))
            if kind == "end":
                ended = True
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[2] not in CHECK_KINDS \
                        or not fields[5] or not fields[6] or not re.fullmatch(NUMBER, fields[4]):
                    raise ReportError("%s: cannot parse %r" % (where, line[:80]))
                checks.append({"kind": fields[2], "slack": float(fields[4]),
                               "endpoint": fields[5], "startpoint": fields[6]})
            elif kind == "sink":
                if len(fields) != 4 or not re.fullmatch(NUMBER, fields[3]):
                    raise ReportError("%s: cannot parse %r" % (where, line[:80]))
                sinks.setdefault(fields[2], set()).add(fields[1])
            elif kind == "cell":
                if len(fields) < 3:
                    raise ReportError("%s: cannot parse %r" % (where, line[:80]))
                for instance in fields[3:]:
                    cells[instance] = fields[1]
            elif kind == "sdc" and len(fields) > 1:
                if fields[1] == "set_case_analysis":
                    if len(fields) != 4 or not fields[3].startswith("ports:"):
                        raise ReportError("%s: cannot parse %r" % (where, line[:80]))
                    case_analysis[fields[3][len("ports:"):]] = fields[2]
                elif fields[1] == "set_max_delay" and "-from" in fields:
                    bounds.append(fields)
                elif fields[1] == "set_false_path" and "-hold" in fields:
                    hold_cuts.append(fields)
    if not ended:
        raise ReportError("%s: cut short, no end record" % path)
    return {"checks": checks, "sinks": sinks, "cells": cells, "case_analysis": case_analysis,
            "bounds": bounds, "hold_cuts": hold_cuts}


def read_paths(path):
    paths = []
    current = None
    expect_detail = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = "%s:%d" % (path, number)
            line = line.rstrip("\n")
            point = POINT_ROW.match(line)
            detail = DETAIL_ROW.match(line)
            if not line.strip() or re.fullmatch(r"-+", line) \
                    or re.fullmatch(r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description", line):
                expect_detail = None
                continue
            if point:
                if point.group(1) == "Startpoint":
                    current = {"startpoint": point.group(2), "rows": {}}
                    paths.append(current)
                elif current is None or "endpoint" in current:
                    raise ReportError("%s: endpoint without a startpoint" % where)
                else:
                    current["endpoint"] = point.group(2)
                    current["check"] = None
                expect_detail = point.group(1) if point.group(3) is None else None
                continue
            if current is None:
                raise ReportError("%s: cannot parse %r" % (where, line[:80]))
            if detail and expect_detail:
                if expect_detail == "Endpoint":
                    check = CHECK_DETAIL.match(detail.group(1))
                    current["check"] = check.group(1) if check else None
                expect_detail = None
                continue
            expect_detail = None
            group = re.fullmatch(r"Path (Group|Type): (.+)", line)
            if group:
                current[group.group(1).lower()] = group.group(2)
                continue
            phrase = PHRASE_ROW.match(line)
            if phrase:
                last, other, label = phrase.groups()
                value = float(other if other is not None else last)
                if label.startswith("slack"):
                    current["slack"] = value
                elif label.startswith("data"):
                    current["rows"].setdefault(label, value)
                elif label.startswith("library"):
                    current["rows"].setdefault(label, float(last))
                    # A path held by a max-delay bound names its check only here.
                    current["check"] = label.split()[1]
                continue
            if PIN_ROW.match(line):
                continue
            raise ReportError("%s: cannot parse %r" % (where, line[:80]))
    for entry in paths:
        if "endpoint" not in entry or "slack" not in entry:
            raise ReportError("%s: path from %s has no endpoint or slack" % (path, entry["startpoint"]))
    return paths


def corner_folders(run_dir, mode):
    mode_dir = os.path.join(run_dir, "timing", mode)
    corners = []
    for corner in REQUIRED_CORNERS:
        if not os.path.isdir(os.path.join(mode_dir, corner)):
            raise ReportError("missing corner %s/%s in %s" % (mode, corner, run_dir))
        corners.append(corner)
    corners += [corner for corner in OPTIONAL_CORNERS if os.path.isdir(os.path.join(mode_dir, corner))]
    return [(corner, os.path.join(mode_dir, corner)) for corner in corners]


def load_corner(folder):
    for name in ("sta.tsv", "setup.rpt", "hold.rpt"):
        if not os.path.isfile(os.path.join(folder, name)):
            raise ReportError("missing report %s" % os.path.join(folder, name))
    table = read_table(os.path.join(folder, "sta.tsv"))
    table["paths"] = read_paths(os.path.join(folder, "setup.rpt")) + read_paths(os.path.join(folder, "hold.rpt"))
    return table


# Classification

def classify_func(table, releases, samplers, where):
    sources = {}
    legs = []
    sampled = []
    for check in table["checks"]:
        start = check["startpoint"]
        if check["kind"] in KINDS:
            if start in RESET_PINS:
                key = (start, start)
            else:
                register = register_of(start)
                synchronizer = instance_of(register)
                if synchronizer not in releases or not register.endswith(".stage2_q"):
                    raise ReportError("%s: %s check at %s starts at %s, which is no reset synchronizer's "
                                      "second stage" % (where, check["kind"], check["endpoint"], start))
                key = (releases[synchronizer], register)
            check["reset"], check["origin"] = key
            sources.setdefault(key, {"recovery": 0, "removal": 0})[check["kind"]] += 1
        elif check["kind"] == "setup" and start in RESET_PINS:
            endpoint = check["endpoint"]
            register = register_of(endpoint)
            if samplers.get(instance_of(register)) == start and pin_of(endpoint) == "D":
                sampled.append((start, register, check["slack"]))
            elif "mux2" in table["cells"].get(register, "") and pin_of(endpoint) == "A1":
                legs.append((start, register, check["slack"]))
            else:
                raise ReportError("%s: setup check from %s ends at %s, which is neither a synchronizer "
                                  "nor a bypass mux" % (where, start, endpoint))
    return sources, legs, sampled


def worst(checks, kind, count):
    return sorted((check for check in checks if check["kind"] == kind), key=lambda check: check["slack"])[:count]


def signed(value):
    return "%+.3f" % value


def table_rst(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: %s" % " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    lines.append("")
    return lines


def shown_path(*parts):
    path = os.path.join(*parts)
    absolute = os.path.abspath(path)
    if absolute.startswith(ROOT + os.sep):
        return os.path.relpath(absolute, ROOT)
    return path


def literal(name):
    return "``%s``" % name


def same_or_each(values):
    # One figure where every corner agrees, else each corner's own.
    if len(set(values.values())) == 1:
        return str(next(iter(values.values())))
    return ", ".join("%s %d" % (corner.split("_")[0], value) for corner, value in values.items())


def main():
    parser = argparse.ArgumentParser(description="Recovery and removal report of one sign-off run")
    parser.add_argument("run_dir", help="sign-off run folder, the one that holds timing/")
    parser.add_argument("run_name", help="name of the layout run")
    parser.add_argument("commit", help="commit of the layout")
    parser.add_argument("--output", default=os.path.join(ROOT, "signoff", "reports", "recovery_removal.rst"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--worst", type=int, default=3, help="worst paths shown for each corner and kind")
    options = parser.parse_args()

    try:
        lines, misses = build_report(options)
    except ReportError as error:
        fail(str(error))

    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print("recovery_report: wrote %s" % options.output)
    if misses:
        fail("recovery or removal checks that miss: %d" % misses)
    print("RECOVERY REPORT PASS")


def build_report(options):
    run_dir = options.run_dir
    if not os.path.isdir(os.path.join(run_dir, "timing")):
        raise ReportError("no timing reports in %s" % run_dir)

    # trace the resets through the RTL
    modules = read_rtl(options.rtl)
    releases, samplers = reset_structure(modules)
    print("recovery_report: %d reset synchronizers, %d synchronizers that sample a reset pin"
          % (len(releases), len(samplers)))

    # read every corner of both modes
    data = {}
    for mode in MODES:
        for corner, folder in corner_folders(run_dir, mode):
            print("recovery_report: reading %s %s" % (mode, corner))
            table = load_corner(folder)
            for kind in KINDS:
                count = sum(1 for check in table["checks"] if check["kind"] == kind)
                if count == 0:
                    raise ReportError("%s %s: no %s check" % (mode, corner, kind))
            data[(mode, corner)] = table
    corners = [corner for corner, _ in corner_folders(run_dir, "func")]
    shift_corners = [corner for corner, _ in corner_folders(run_dir, "shift")]

    # test_mode must be held by case analysis in each mode
    for (mode, corner), table in data.items():
        expected = "0" if mode == "func" else "1"
        if table["case_analysis"].get("test_mode") != expected:
            raise ReportError("%s %s: test_mode is not held at %s by case analysis" % (mode, corner, expected))

    # trace every functional check to its reset
    found = {}
    for corner in corners:
        table = data[("func", corner)]
        sources, legs, sampled = classify_func(table, releases, samplers, "func %s" % corner)
        found[corner] = (sources, legs, sampled)
        print("recovery_report: func %s: %d recovery, %d removal, %d bypass legs, %d synchronizer inputs"
              % (corner, sum(item["recovery"] for item in sources.values()),
                 sum(item["removal"] for item in sources.values()), len(legs), len(sampled)))
        for synchronizer in releases:
            key = (releases[synchronizer], synchronizer + ".stage2_q")
            if key not in sources or not sources[key]["recovery"] or not sources[key]["removal"]:
                raise ReportError("func %s: the reset released by %s has no recovery or no removal check"
                                  % (corner, synchronizer))
        for pin in RESET_PINS:
            timed = sum(sum(item.values()) for key, item in sources.items() if key[0] == pin)
            timed += sum(1 for item in sampled if item[0] == pin)
            if timed == 0:
                raise ReportError("func %s: reset pin %s has no timed check" % (corner, pin))
        if len(legs) != len(releases):
            raise ReportError("func %s: %d bypass legs for %d reset synchronizers" % (corner, len(legs), len(releases)))

    # shift mode starts every check at a pin
    for corner in shift_corners:
        for check in data[("shift", corner)]["checks"]:
            if check["kind"] in KINDS and check["startpoint"] not in RESET_PINS:
                raise ReportError("shift %s: %s check at %s starts at %s, past the bypass"
                                  % (corner, check["kind"], check["endpoint"], check["startpoint"]))

    misses = 0
    for table in data.values():
        misses += sum(1 for check in table["checks"] if check["kind"] in KINDS and check["slack"] < 0)

    return write_report(options, data, corners, shift_corners, releases, found, misses), misses


def write_report(options, data, corners, shift_corners, releases, found, misses):
    func = {corner: data[("func", corner)] for corner in corners}
    whole = os.path.isfile(os.path.join(options.run_dir, "report.json"))
    lines = ["Recovery and removal", "====================", ""]

    # run and verdict
    lines.append("This report was generated by ``scripts/recovery_report.py`` from the sign-off timing reports of "
                 "layout run %s (commit %s), in %s." % (literal(options.run_name), literal(options.commit),
                                                         literal(shown_path(options.run_dir, "timing"))))
    if not whole:
        lines.append("The run folder holds no sign-off verdict (``report.json``), so it may be a partial run, "
                     "and its timing reports may not belong to the layout named above.")
    lines.append("It covers the functional mode at %s, and the shift mode at %s."
                 % (", ".join(corners), ", ".join(shift_corners)))
    if misses:
        lines.append("**Recovery or removal checks that miss: %d.**" % misses)
    else:
        lines.append("No recovery or removal check misses.")
    lines.append("")

    # summary
    rows = []
    for corner in corners:
        checks = func[corner]["checks"]
        row = [corner]
        for kind in KINDS:
            chosen = [check for check in checks if check["kind"] == kind]
            row += [str(len(chosen)), signed(min(check["slack"] for check in chosen))]
        rows.append(row)
    lines += ["Functional mode", "---------------", ""]
    lines += table_rst(["Corner", "Recovery checks", "Worst recovery (ns)", "Removal checks", "Worst removal (ns)"],
                       rows)

    # reset sources
    lines.append("Every asynchronous reset pin is traced through the RTL to the synchronizers that it feeds. "
                 "A reset synchronizer asserts at once and releases after two edges of its clock, so every "
                 "register behind it is checked from the synchronizer's second stage.")
    lines.append("")
    keys = sorted(set(key for corner in corners for key in found[corner][0]),
                  key=lambda key: (RESET_PINS.index(key[0]), key[1] != key[0], key[1]))
    rows = []
    for pin in RESET_PINS:
        pin_keys = [key for key in keys if key[0] == pin]
        for key in pin_keys:
            origin = key[1]
            if origin == pin:
                started, clock = "the pin itself", "-"
            else:
                started = literal(origin)
                clocks = set()
                for corner in corners:
                    for sink, names in func[corner]["sinks"].items():
                        if register_of(sink) == origin and pin_of(sink) == "CLK":
                            clocks |= names
                clock = ", ".join(sorted(clocks)) or "-"
            counts = [same_or_each({corner: found[corner][0].get(key, {}).get(kind, 0) for corner in corners})
                      for kind in KINDS]
            rows.append([literal(pin), started, clock] + counts + ["-"])
        sampled = {corner: [item for item in found[corner][2] if item[0] == pin] for corner in corners}
        if any(sampled.values()):
            names = sorted(set(item[1] for corner in corners for item in sampled[corner]))
            rows.append([literal(pin), "stop term " + ", ".join(literal(instance_of(name)) for name in names),
                         "-", "0" if not pin_keys else "-", "0" if not pin_keys else "-",
                         same_or_each({corner: len(sampled[corner]) for corner in corners})])
    lines += table_rst(["Reset pin", "Starts from", "Clock", "Recovery", "Removal", "Synchronizer input"], rows,
                       [12, 34, 10, 12, 12, 20])

    # the drstn pins and the pin paths
    drstn = [pin for pin in RESET_PINS if not any(key[0] == pin for key in keys)]
    if drstn:
        lines.append("%s reset no register asynchronously. Each is sampled as data by its domain's two-flop "
                     "stop synchronizer, so it has no recovery or removal check, and its one timed path is the "
                     "setup check into that synchronizer's first stage."
                     % ", ".join(literal(pin) for pin in drstn))
    pin_recovery = {corner: sum(item["recovery"] for key, item in found[corner][0].items() if key[0] == key[1])
                    for corner in corners}
    if any(pin_recovery.values()):
        lines.append("The checks that start at a pin are the releases of the reset synchronizers' own stages.")
    bound = [fields[-1] for fields in func[corners[0]]["bounds"] if "ports:core_rst_n" in " ".join(fields)]
    if bound:
        lines.append("Paths from the reset pins are held to a %s ns bound without clock latency, in place of a "
                     "clock relation." % bound[0].rstrip("0").rstrip("."))
    pin_removal = sum(item["removal"] for corner in corners for key, item in found[corner][0].items()
                      if key[0] == key[1])
    if pin_removal == 0 and any("ports:core_rst_n" in " ".join(fields) for fields in func[corners[0]]["hold_cuts"]):
        lines.append("They have no removal check, because hold is false-pathed from the reset pins.")
    lines.append("")

    # test_mode bypass
    legs = found[corners[0]][1]
    worst_leg = {corner: min(item[2] for item in found[corner][1]) for corner in corners}
    lines.append("In functional mode ``test_mode`` is held at 0 by case analysis, so each reset synchronizer's "
                 "bypass mux passes the synchronizer's second stage and not the pin. The pin's path ends at the "
                 "mux's test input, which is checked against the bound alone: %d such paths, one for each of the "
                 "%d reset synchronizers, with a worst slack of %s." % (
                     len(legs), len(releases),
                     ", ".join("%s ns at %s" % (signed(value), corner) for corner, value in worst_leg.items())))
    lines.append("")

    # worst paths
    lines += ["Worst paths", "~~~~~~~~~~~", ""]
    rows = []
    for corner in corners:
        for kind in KINDS:
            for check in worst(func[corner]["checks"], kind, options.worst):
                origin = check["origin"]
                rows.append([corner, kind, literal(register_of(check["endpoint"])),
                             "pin" if origin == check["reset"] else literal(origin),
                             literal(check["reset"]), signed(check["slack"])])
    lines += table_rst(["Corner", "Check", "Endpoint", "Starts from", "Reset", "Slack (ns)"], rows,
                       [14, 10, 30, 26, 12, 8])

    # detail of each worst path from the path reports
    rows = []
    for corner in corners:
        for kind in KINDS:
            check = worst(func[corner]["checks"], kind, 1)[0]
            ends = (register_of(check["startpoint"]), register_of(check["endpoint"]))
            match = [path for path in func[corner]["paths"] if path.get("check") == kind
                     and (register_of(path["startpoint"]), register_of(path["endpoint"])) == ends]
            if not match:
                rows.append([corner, kind, "not in the path report", "-", "-", signed(check["slack"])])
                continue
            path = match[0]["rows"]
            rows.append([corner, kind, "%.3f" % path.get("data arrival time", float("nan")),
                         "%.3f" % path.get("data required time", float("nan")),
                         "%.3f" % path.get("library %s time" % kind, float("nan")), signed(match[0]["slack"])])
    lines.append("Arrival and required times of the worst path of each kind, from the path reports, in ns:")
    lines.append("")
    lines += table_rst(["Corner", "Check", "Arrival", "Required", "Library time", "Slack"], rows)

    # shift mode
    lines += ["Shift mode", "----------", ""]
    lines.append("In shift mode ``test_mode`` is held at 1 by case analysis, so the bypass muxes pass the pins. "
                 "Every check starts at the pin, past the synchronizers.")
    lines.append("")
    rows = []
    for corner in shift_corners:
        checks = data[("shift", corner)]["checks"]
        row = [corner]
        for kind in KINDS:
            chosen = [check for check in checks if check["kind"] == kind]
            pins = sorted(set(check["startpoint"] for check in chosen))
            row += ["%d (%s)" % (len(chosen), ", ".join(literal(pin) for pin in pins)),
                    signed(min(check["slack"] for check in chosen))]
        rows.append(row)
    lines += table_rst(["Corner", "Recovery checks", "Worst recovery (ns)", "Removal checks", "Worst removal (ns)"],
                       rows)
    return lines


if __name__ == "__main__":
    main()
