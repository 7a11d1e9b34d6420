#!/usr/bin/env python3
"""LUT equivalents of a synthesized unit split by the registers they feed (yosys JSON netlist)."""
import argparse
import collections
import json
import re
import sys

# A carry cell fills a slice (two LUTs), a 16x4 RAM four LUT sites
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2}
RAM_WEIGHT = {"TRELLIS_DPR16X4": 4}


def base_name(label):
    return re.sub(r"\[\d+\]$", "", label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", help="module name, the netlist's top by default")
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--depth", type=int, default=0,
                        help="also add up by the first N levels of the hierarchy")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top:
        module = modules.get(args.top)
    else:
        tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
        module = tops[0] if len(tops) == 1 else None
    if module is None:
        sys.exit("lut_by_register: no single top module in the netlist")

    # Visible name of every bit, shortest first
    names = {}
    for name, net in module["netnames"].items():
        hidden = net.get("hide_name", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            key = (hidden, len(label), label)
            if bit not in names or key < names[bit]:
                names[bit] = key

    def group(bit):
        return base_name(names[bit][2]) if bit in names else f"bit {bit}"

    loads = collections.defaultdict(list)
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if port not in directions:
                sys.exit(f"lut_by_register: cell type {cell['type']} has no direction for port {port}")
            if directions[port] == "input":
                for bit in bits:
                    if not isinstance(bit, str):
                        loads[bit].append(cell_name)
    outputs = {}
    for port, info in module["ports"].items():
        if info["direction"] == "output":
            for bit in info["bits"]:
                if not isinstance(bit, str):
                    outputs.setdefault(bit, f"port {port}")

    cells = module["cells"]
    sink_cache = {}

    def sink_name(cell_name):
        cell = cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return group(cell["connections"]["Q"][0])
        for port in ("DO0", "DOA0", "DOB0", "P0", "Q"):
            if port in cell["connections"]:
                return f"{kind} {group(cell['connections'][port][0])}"
        return f"{kind} {cell_name}"

    def sinks_of(cell_name):
        if cell_name in sink_cache:
            return sink_cache[cell_name]
        sink_cache[cell_name] = frozenset()
        cell = cells[cell_name]
        found = set()
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "output":
                continue
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if bit in outputs:
                    found.add(outputs[bit])
                for load in loads[bit]:
                    if cells[load]["type"] in LUT_WEIGHT:
                        found |= sinks_of(load)
                    else:
                        found.add(sink_name(load))
        result = frozenset(found) if found else frozenset(["(no load)"])
        sink_cache[cell_name] = result
        return result

    sys.setrecursionlimit(100000)
    cost = collections.Counter()
    total = 0
    for cell_name, cell in cells.items():
        kind = cell["type"]
        if kind in RAM_WEIGHT:
            cost[sink_name(cell_name)] += RAM_WEIGHT[kind]
            total += RAM_WEIGHT[kind]
        elif kind in LUT_WEIGHT:
            targets = sinks_of(cell_name)
            share = LUT_WEIGHT[kind] / len(targets)
            for target in targets:
                cost[target] += share
            total += LUT_WEIGHT[kind]
    if total == 0:
        sys.exit("lut_by_register: no LUT cells found")

    print(f"{'LUT eq.':>8}  register or sink (total {total})")
    for target, value in cost.most_common(args.count):
        print(f"{value:8.1f}  {target}")

    if args.depth:
        levels = collections.Counter()
        for target, value in cost.items():
            path = target.split(" ")[-1].split(".")[:-1]
            levels[".".join(path[: args.depth]) or "(top)"] += value
        print()
        for level, value in levels.most_common():
            print(f"{value:8.1f}  {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
