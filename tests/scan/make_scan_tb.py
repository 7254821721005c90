#!/usr/bin/env python3
"""Scan shift bench generator"""

import argparse
import os
import random
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DEFAULT_LIBERTY = [
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
]

# Inputs held for the whole shift; every other input, the functional clocks among them, stays at 0.
# The resets stay released, since test_mode takes them past their synchronizers.
DEFAULT_HOLD = {
    "test_mode": 1,
    "scan_en": 1,
    "core_rst_n": 1,
    "drstn_0": 1,
    "drstn_1": 1,
    "drstn_2": 1,
}

SCAN_FLOP = re.compile(r"__s(e)?df")
PLAIN_FLOP = re.compile(r"__(e)?df")
LATCH = re.compile(r"__dlx")


class NetlistError(Exception):
    pass


def read_liberty(paths):
    """Pin directions and single-input functions of every cell."""
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*(pin|bus|pg_pin)\s*\(\s*"?([\w$\[\]]+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing Liberty file {path}")
        cell = None
        pin = None
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"dir": {}, "func": {}})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = None if match.group(1) == "pg_pin" else match.group(2)
                    continue
                if pin is None:
                    continue
                match = direction_pattern.match(line)
                if match and pin not in cell["dir"]:
                    cell["dir"][pin] = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match and pin not in cell["func"]:
                    cell["func"][pin] = match.group(1).replace(" ", "")
    if not cells:
        raise NetlistError("no cells in the Liberty files")
    return cells


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    token = re.compile(
        r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]|\S"
    )
    return token.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"missing netlist {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        tokens = tokenize(handle.read())
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise NetlistError(f"expected '{value}' near '{' '.join(tokens[position:position + 8])}'")
        position += 1

    def until(stop):
        nonlocal position
        start = position
        depth = 0
        while True:
            if position >= len(tokens):
                raise NetlistError("unexpected end of the netlist")
            value = tokens[position]
            if depth == 0 and value == stop:
                break
            if value in "({[":
                depth += 1
            elif value in ")}]":
                depth -= 1
            position += 1
        found = tokens[start:position]
        position += 1
        return found

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(tokens[position])
        modules[module.name] = module
        position += 1
        if tokens[position] == "#":
            position += 1
            expect("(")
            until(")")
        if tokens[position] == "(":
            position += 1
            header = until(")")
            direction = None
            declared_range = None
            index = 0
            while index < len(header):
                value = header[index]
                if value in ("input", "output", "inout"):
                    direction = value
                    declared_range = None
                elif value == "[":
                    close = header.index("]", index)
                    msb, lsb = "".join(header[index + 1:close]).split(":")
                    declared_range = (int(msb), int(lsb))
                    index = close
                elif value not in (",", "wire", "logic", "signed"):
                    module.ports.append(value)
                    if direction:
                        module.direction[value] = direction
                        if declared_range:
                            module.ranges[value] = declared_range
                index += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                position += 1
                statement = until(";")
                declared_range = None
                if statement and statement[0] == "[":
                    close = statement.index("]")
                    msb, lsb = "".join(statement[1:close]).split(":")
                    declared_range = (int(msb), int(lsb))
                    statement = statement[close + 1:]
                for name in statement:
                    if name in (",", "wire", "signed"):
                        continue
                    if declared_range:
                        module.ranges[name] = declared_range
                    if keyword in ("input", "output", "inout"):
                        module.direction[name] = keyword
                continue
            if keyword == "assign":
                position += 1
                statement = until(";")
                equal = statement.index("=")
                module.assigns.append((statement[:equal], statement[equal + 1:]))
                continue
            if keyword in ("initial", "always", "generate", "function", "task"):
                raise NetlistError(f"module {module.name} is not a structural netlist ('{keyword}')")
            cell = keyword
            position += 1
            if tokens[position] == "#":
                position += 1
                expect("(")
                until(")")
            instance = tokens[position]
            position += 1
            expect("(")
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise NetlistError(f"instance {instance} connects pins by order")
                pin = tokens[position + 1]
                position += 2
                expect("(")
                connections[pin] = until(")")
            position += 1
            expect(";")
            module.instances.append((cell, instance, connections))
        position += 1
    return modules


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["const_x"] * width
    value = int(digits, base)
    return [f"const_{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def expand(tokens, module):
    """Bit names of an expression, most significant first."""
    bits = []
    index = 0
    while index < len(tokens):
        value = tokens[index]
        if value in ("{", "}", ","):
            index += 1
            continue
        if "'" in value:
            bits.extend(constant_bits(value))
            index += 1
            continue
        if value.isdigit() and index + 1 < len(tokens) and tokens[index + 1] == "{":
            raise NetlistError("replication in a connection is not supported")
        name = value
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            close = tokens.index("]", index)
            selection = "".join(tokens[index + 1:close])
            index = close + 1
            if ":" in selection:
                msb, lsb = (int(part) for part in selection.split(":"))
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                bits.append(f"{name}[{int(selection)}]")
        elif name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            bits.append(name)
    return bits


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        self.parent.setdefault(name, name)
        root = name
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[name] != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first_root = self.find(first)
        second_root = self.find(second)
        if first_root == second_root:
            return
        # keep constants as roots so that a tied net reads as one
        if second_root.startswith("const_"):
            first_root, second_root = second_root, first_root
        self.parent[second_root] = first_root


def flatten(modules, top, liberty):
    if top not in modules:
        raise NetlistError(f"no module {top} in the netlist")
    nets = Nets()
    leaves = []

    def key(prefix, bit):
        return bit if bit.startswith("const_") else prefix + bit

    def visit(module, prefix, depth):
        if depth > 64:
            raise NetlistError("netlist hierarchy too deep")
        for left, right in module.assigns:
            left_bits = expand(left, module)
            right_bits = expand(right, module)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"assign of unequal widths in {module.name}")
            for left_bit, right_bit in zip(left_bits, right_bits):
                nets.join(key(prefix, right_bit), key(prefix, left_bit))
        for cell, instance, connections in module.instances:
            name = prefix + instance
            if cell in modules:
                child = modules[cell]
                child_prefix = name + "/"
                for pin, expression in connections.items():
                    if pin not in child.direction:
                        raise NetlistError(f"{name} connects {pin}, which {cell} lacks")
                    outer = expand(expression, module)
                    inner = expand([pin], child)
                    if not outer:
                        continue
                    if len(outer) != len(inner):
                        raise NetlistError(f"{name}.{pin} connects {len(outer)} bits to {len(inner)}")
                    for outer_bit, inner_bit in zip(outer, inner):
                        nets.join(key(prefix, outer_bit), child_prefix + inner_bit)
                visit(child, child_prefix, depth + 1)
                continue
            if cell not in liberty:
                raise NetlistError(f"cell {cell} of {name} is in no Liberty file")
            pins = {}
            for pin, expression in connections.items():
                bits = expand(expression, module)
                if len(bits) <= 1:
                    pins[pin] = key(prefix, bits[0]) if bits else None
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = key(prefix, bit)
            leaves.append((cell, name, pins))

    visit(modules[top], "", 0)
    ports = {}
    for port in modules[top].ports:
        for bit in expand([port], modules[top]):
            ports[bit] = modules[top].direction.get(port)
    return nets, leaves, ports


def pin_direction(liberty, cell, pin):
    directions = liberty[cell]["dir"]
    return directions.get(pin) or directions.get(pin.split("[")[0])


def trace_chains(nets, leaves, ports, liberty, chains, scan_in, scan_out):
    drivers = {}
    for cell, name, pins in leaves:
        for pin, net in pins.items():
            if net is None:
                continue
            if pin_direction(liberty, cell, pin) == "output":
                drivers.setdefault(nets.find(net), []).append((cell, name, pin, pins))
    for port, direction in ports.items():
        if direction == "input":
            drivers.setdefault(nets.find(port), []).append(("port", port, None, None))

    scan_flops = {name for cell, name, pins in leaves if SCAN_FLOP.search(cell)}
    results = []
    for chain in range(chains):
        start = f"{scan_in}[{chain}]"
        end = f"{scan_out}[{chain}]"
        if start not in ports or end not in ports:
            raise NetlistError(f"the netlist has no port {start} or {end}")
        flops = []
        invert = False
        problem = None
        net = nets.find(end)
        seen = set()
        while True:
            if net in seen:
                problem = "the chain closes on itself"
                break
            seen.add(net)
            if net.startswith("const_"):
                problem = f"the chain is tied to {net[6:]}"
                break
            found = drivers.get(net, [])
            if len(found) != 1:
                problem = f"net {net} has {len(found)} drivers"
                break
            cell, name, pin, pins = found[0]
            if cell == "port":
                if name != start:
                    problem = f"the chain starts at port {name}"
                break
            function = re.sub(r"[()]", "", liberty[cell]["func"].get(pin, ""))
            if SCAN_FLOP.search(cell) and pin in ("Q", "Q_N"):
                flops.append(name)
                invert ^= pin == "Q_N"
                net = pins.get("SCD")
            elif LATCH.search(cell) and pin in ("Q", "Q_N"):
                invert ^= pin == "Q_N"
                net = pins.get("D")
            elif re.fullmatch(r"!?[A-Z]\w*", function) and function.lstrip("!") in pins:
                invert ^= function.startswith("!")
                net = pins[function.lstrip("!")]
            else:
                problem = f"the chain passes through {name} ({cell}, pin {pin})"
                break
            if net is None:
                problem = f"{name} has an open input on the chain"
                break
            net = nets.find(net)
        flops.reverse()
        results.append({"chain": chain, "flops": flops, "invert": invert, "problem": problem})
    on_chains = {flop for result in results for flop in result["flops"]}
    plain_flops = sum(1 for cell, name, pins in leaves if PLAIN_FLOP.search(cell))
    return results, scan_flops - on_chains, plain_flops


def write_bench(path, netlist, top, ports, results, hold, seed, period):
    chains = len(results)
    longest = max(len(result["flops"]) for result in results)
    shifts = longest + 64
    generator = random.Random(seed)
    patterns = [generator.getrandbits(shifts) for _ in range(chains)]
    scan_in_width = sum(1 for port in ports if port.startswith("scan_in["))
    scan_out_width = sum(1 for port in ports if port.startswith("scan_out["))
    declared = {}
    for bit, direction in ports.items():
        base = bit.split("[")[0]
        index = int(bit[len(base) + 1:-1]) if "[" in bit else None
        entry = declared.setdefault(base, [direction, index, index])
        if index is not None:
            entry[1] = max(entry[1], index)
            entry[2] = min(entry[2], index)
    lines = [
        "// Scan shift test",
        f"// generated from {netlist}",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int SHIFTS = {shifts};",
        f"  localparam real PERIOD = {period};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(r["flops"])) for r in results) + "};",
        "  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(int(r["invert"])) for r in results) + "};",
        "  localparam logic [SHIFTS-1:0] PATTERN [CHAINS] = '{",
        ",\n".join(f"    {shifts}'h{pattern:x}" for pattern in patterns),
        "  };",
        "",
    ]
    for base, (direction, msb, lsb) in declared.items():
        width = "" if msb is None else f" [{msb}:{lsb}]"
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind}{width} {base};")
    lines += [
        "  logic [SHIFTS-1:0] captured [CHAINS];",
        "",
        f"  {top} dut (",
        ",\n".join(f"    .{base} ({base})" for base in declared),
        "  );",
        "",
        "  initial begin",
        "    int passed;",
        "    int failed;",
        "    passed = 0;",
        "    failed = 0;",
        "",
        "    // hold shift mode",
    ]
    for base, (direction, msb, lsb) in declared.items():
        if direction != "input" or base in ("scan_in", "scan_clk"):
            continue
        lines.append(f"    {base} = '{hold.get(base, 0)};")
    lines += [
        "    scan_clk = 1'b0;",
        "    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = PATTERN[chain][0];",
        "    $display(\"shifting %0d bits through %0d chains\", SHIFTS, CHAINS);",
        "",
        "    // Sample 1 ns ahead of each rising edge and drive scan_in on the falling one, so that lockup latches are open.",
        "    #(PERIOD / 2 - 1);",
        "    for (int shift = 0; shift < SHIFTS; shift++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) captured[chain][shift] = scan_out[chain];",
        "      #1 scan_clk = 1'b1;",
        "      #(PERIOD / 2) scan_clk = 1'b0;",
        "      if (shift + 1 < SHIFTS)",
        "        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = PATTERN[chain][shift + 1];",
        "      #(PERIOD / 2 - 1);",
        "    end",
        "",
        "    // compare each chain and measure its length",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      int measured;",
        "      bit measured_invert;",
        "      measured = -1;",
        "      measured_invert = 1'b0;",
        "      for (int delay = 0; delay <= SHIFTS - 16 && measured < 0; delay++) begin",
        "        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin",
        "          bit match;",
        "          match = 1'b1;",
        "          for (int shift = delay; shift < SHIFTS; shift++)",
        "            if (captured[chain][shift] !== (PATTERN[chain][shift - delay] ^ polarity[0])) match = 1'b0;",
        "          if (match) begin",
        "            measured = delay;",
        "            measured_invert = polarity[0];",
        "          end",
        "        end",
        "      end",
        "      if (measured == LENGTH[chain] && measured_invert == INVERT[chain]) begin",
        "        passed++;",
        "        $display(\"chain %0d: %0d flops%s, PASS\", chain, LENGTH[chain],",
        "                 INVERT[chain] ? \", inverted\" : \"\");",
        "      end else begin",
        "        failed++;",
        "        if (measured < 0)",
        "          $display(\"chain %0d: %0d flops traced, no shifted pattern at scan_out, FAIL\", chain, LENGTH[chain]);",
        "        else",
        "          $display(\"chain %0d: %0d flops traced, shifts through %0d%s, FAIL\", chain, LENGTH[chain],",
        "                   measured, measured_invert ? \", inverted\" : \"\");",
        "      end",
        "    end",
        "",
        "    $display(\"chains: %0d passed, %0d failed\", passed, failed);",
        "    if (failed == 0) begin",
        "      $display(\"SCAN PASS\");",
        "    end else begin",
        "      $error(\"%0d chains failed\", failed);",
        "      $display(\"SCAN FAIL\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    if scan_in_width < len(results) or scan_out_width < len(results):
        raise NetlistError("scan ports are narrower than the chain count")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a shift bench.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="kowloon_skb")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--liberty", action="append", help="Liberty files for pin directions (the kit's by default)")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held during the shift (adds to the defaults)")
    parser.add_argument("--period", type=float, default=40.0, help="scan_clk period in ns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder for the bench and the chain list")
    arguments = parser.parse_args()

    hold = dict(DEFAULT_HOLD)
    for item in arguments.hold:
        name, _, value = item.partition("=")
        hold[name] = int(value, 0)

    try:
        print(f"reading Liberty and {arguments.netlist}", flush=True)
        liberty = read_liberty(arguments.liberty or DEFAULT_LIBERTY)
        modules = parse_netlist(arguments.netlist)
        nets, leaves, ports = flatten(modules, arguments.top, liberty)
        print(f"{len(leaves)} cells, tracing {arguments.chains} chains", flush=True)
        results, unchained, plain_flops = trace_chains(nets, leaves, ports, liberty, arguments.chains, "scan_in", "scan_out")
    except NetlistError as error:
        print(f"error: {error}")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    problems = 0
    with open(os.path.join(arguments.out, "chains.txt"), "w", encoding="utf-8") as handle:
        for result in results:
            handle.write(f"chain {result['chain']} {len(result['flops'])}\n")
            for flop in result["flops"]:
                handle.write(f"  {flop}\n")
    for result in results:
        note = ", inverted" if result["invert"] else ""
        note += f", {result['problem']}" if result["problem"] else ""
        print(f"chain {result['chain']}: {len(result['flops'])} flops traced{note}")
        problems += result["problem"] is not None
    total = sum(len(result["flops"]) for result in results)
    # Spare flops have their clock and scan pins tied until an ECO uses them,
    # so they stand on no chain.
    spares = sorted(flop for flop in unchained if flop.lstrip("\\").startswith("spare_"))
    unchained = [flop for flop in unchained if flop not in spares]
    print(f"{total} scan flops on chains, {len(unchained)} on none, {plain_flops} flops without scan, "
          f"{len(spares)} spare flops left out")
    for flop in sorted(unchained)[:10]:
        print(f"  not on a chain: {flop}")
    if problems or unchained:
        print("error: the chains are not whole")
        return 1
    if min(len(result["flops"]) for result in results) == 0:
        print("error: a chain holds no flop")
        return 1

    write_bench(os.path.join(arguments.out, "scan_shift_tb.sv"), arguments.netlist, arguments.top,
                ports, results, hold, arguments.seed, arguments.period)
    print(f"bench written to {arguments.out}/scan_shift_tb.sv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
