#!/usr/bin/env python3
"""Splice the routes of the changed nets into the edited DEF."""

import sys


def sections(path):
    """Return the lines of a DEF and the statements of its COMPONENTS and NETS."""
    with open(path) as handle:
        lines = handle.readlines()
    found = {}
    for name in ("COMPONENTS", "NETS"):
        start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
        statements = {}
        order = []
        current = None
        for line in lines[start + 1:end]:
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1]
                statements[current] = []
                order.append(current)
            if current is None:
                raise SystemExit(f"def_splice: {path}: {name} line outside a statement: {text}")
            statements[current].append(line)
            if text.endswith(";"):
                current = None
        found[name] = (start, end, statements, order)
    return lines, found


edited_path, routed_path, changed_path, output_path = sys.argv[1:5]
print(f"def_splice: reading {edited_path} and {routed_path}")
edited_lines, edited = sections(edited_path)
_, routed = sections(routed_path)
with open(changed_path) as handle:
    changed = [line.strip() for line in handle if line.strip()]

# Take the cells that the router added, such as antenna diodes
_, _, edited_cells, _ = edited["COMPONENTS"]
_, _, routed_cells, routed_cell_order = routed["COMPONENTS"]
new_cells = [name for name in routed_cell_order if name not in edited_cells]
# The router's antenna repair may take fill out to seat its diodes
missing = [name for name in edited_cells if name not in routed_cells]
removed_fill = [name for name in missing if "__fill_" in edited_cells[name][0]]
missing = [name for name in missing if name not in removed_fill]
for name in removed_fill:
    del edited_cells[name]
if missing:
    raise SystemExit(f"def_splice: {len(missing)} cells of the edited layout are gone after routing, such as {missing[0]}")

# Take the routed statement of every changed net and of every new net
_, _, edited_nets, _ = edited["NETS"]
_, _, routed_nets, routed_net_order = routed["NETS"]
new_nets = [name for name in routed_net_order if name not in edited_nets]
for name in changed:
    if name not in routed_nets:
        raise SystemExit(f"def_splice: changed net {name} is not in the routed DEF")
    if name not in edited_nets:
        raise SystemExit(f"def_splice: changed net {name} is not in the edited DEF")
replaced = 0
for name in changed:
    edited_nets[name] = routed_nets[name]
    replaced += 1
for name in new_nets:
    edited_nets[name] = routed_nets[name]

# Write the spliced DEF
net_start, net_end, _, net_order = edited["NETS"]
cell_start, cell_end, _, cell_order = edited["COMPONENTS"]
net_order = net_order + new_nets
cell_order = [name for name in cell_order if name in edited_cells] + new_cells
output = edited_lines[:cell_start]
output.append(f"COMPONENTS {len(cell_order)} ;\n")
for name in cell_order:
    output.extend(edited_cells[name] if name in edited_cells else routed_cells[name])
output.extend(edited_lines[cell_end:net_start])
output.append(f"NETS {len(net_order)} ;\n")
for name in net_order:
    output.extend(edited_nets[name])
output.extend(edited_lines[net_end:])
with open(output_path, "w") as handle:
    handle.writelines(output)
print(f"def_splice: {replaced} changed nets, {len(new_nets)} new nets and {len(new_cells)} new cells "
      f"spliced into {output_path}, {len(removed_fill)} fill cells taken out for them")
