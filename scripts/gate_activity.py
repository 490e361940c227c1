#!/usr/bin/env python3
# Clock gate activity table

import argparse
import os
import re
import sys
from collections import OrderedDict

GATE_LINE = re.compile(r"^GATE (\S+) (\S+) edges (\d+) enabled (\d+) share \S+$")
CELL = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CLOCK_PIN = re.compile(r"\.CLK\(\s*(\\\S+\s|[^)\s]+)\s*\)")
GATED_PIN = re.compile(r"\.GCLK\(\s*(\\\S+\s|[^)\s]+)\s*\)")


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_gates(log):
    gates = OrderedDict()
    with open(log, errors="replace") as stream:
        for line in stream:
            match = GATE_LINE.match(line.rstrip("\n"))
            if match:
                path, clock, edges, enabled = match.groups()
                # Drop the bench and the dut, so that paths read as in the netlist
                path = ".".join(path.split(".")[2:])
                gates[path] = {"clock": clock, "edges": int(edges), "enabled": int(enabled)}
    return gates


def read_flip_flops(netlist):
    with open(netlist) as stream:
        text = stream.read()
    gate_nets = {}
    loads = {}
    for cell, name, pins in CELL.findall(text):
        name = name.lstrip("\\").strip()
        cell = cell.split("__", 1)[1]
        if "dlclkp" in cell:
            match = GATED_PIN.search(pins)
            if match:
                gate_nets[name.rsplit(".", 1)[0]] = match.group(1).strip()
        elif "df" in cell:
            match = CLOCK_PIN.search(pins)
            if match:
                count = loads.setdefault(match.group(1).strip(), [0, 0])
                count[0] += 1
                if "edf" in cell:
                    count[1] += 1
    return {gate: loads.get(net, [0, 0]) for gate, net in gate_nets.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--netlist")
    parser.add_argument("--sources", nargs="*", default=[])
    parser.add_argument("--gates", help="per-gate table")
    options = parser.parse_args()

    gates = read_gates(options.log)
    if not gates:
        print(f"no clock gate reported in {options.log}")
        return 1

    # Count flip-flops only from a netlist of the current RTL
    flip_flops = None
    netlist_note = "flip-flops: no synthesized netlist (make synth)"
    if options.netlist and os.path.exists(options.netlist):
        newest = max((os.path.getmtime(source) for source in options.sources), default=0)
        if os.path.getmtime(options.netlist) < newest:
            netlist_note = f"flip-flops: {options.netlist} is older than the RTL (make synth)"
        else:
            flip_flops = read_flip_flops(options.netlist)
            netlist_note = f"flip-flops: behind each gate in {options.netlist}, and of them those with an enable (enable ff)"
            missing = [path for path in gates if path not in flip_flops]
            extra = [path for path in flip_flops if path not in gates]
            if missing:
                netlist_note += f"\n{len(missing)} gates of the run are not in the netlist, first {missing[0]}"
            if extra:
                netlist_note += f"\n{len(extra)} gates of the netlist are not in the run, first {extra[0]}"

    # Group by the path without its last index
    groups = OrderedDict()
    for path in sorted(gates, key=natural_key):
        group = re.sub(r"\[\d+\]([^\[]*)$", r"[*]\1", path)
        groups.setdefault(group, []).append(path)

    def share(gate):
        return gate["enabled"] / gate["edges"] if gate["edges"] else 0.0

    width = max(len("group"), max(len(group) for group in groups))
    header = f"{'group':<{width}}  {'clock':<8} {'gates':>5} {'flip-flops':>10} {'enable ff':>9}  {'share':>6} {'lowest':>6} {'highest':>7}"
    lines = [f"clock gate activity at the workload, from {options.log}", netlist_note, "", header]
    total_flip_flops = 0
    weighted_edges = 0
    weighted_enabled = 0
    for group, paths in groups.items():
        members = [gates[path] for path in paths]
        clocks = sorted({gate["clock"] for gate in members})
        edges = sum(gate["edges"] for gate in members)
        enabled = sum(gate["enabled"] for gate in members)
        shares = [share(gate) for gate in members]
        if flip_flops is not None:
            counts = [flip_flops.get(path, [0, 0]) for path in paths]
            flops = sum(count[0] for count in counts)
            enables = sum(count[1] for count in counts)
            flop_text = f"{flops:>10} {enables:>9}"
            total_flip_flops += flops
            for path, count in zip(paths, counts):
                weighted_edges += count[0] * gates[path]["edges"]
                weighted_enabled += count[0] * gates[path]["enabled"]
        else:
            flop_text = f"{'-':>10} {'-':>9}"
        lines.append(f"{group:<{width}}  {'/'.join(clocks):<8} {len(paths):>5} {flop_text}  "
                     f"{(enabled / edges if edges else 0.0):>6.4f} {min(shares):>6.4f} {max(shares):>7.4f}")

    lines.append("")
    lines.append(f"{len(gates)} gates in {len(groups)} groups")
    if flip_flops is not None and weighted_edges:
        lines.append(f"{total_flip_flops} flip-flops behind the gates take {weighted_enabled / weighted_edges:.4f} "
                     f"of their clock's edges")
    print("\n".join(lines))

    # List every gate
    if options.gates:
        with open(options.gates, "w") as stream:
            width = max(len(path) for path in gates)
            stream.write(f"{'gate':<{width}}  {'clock':<8} {'edges':>8} {'enabled':>8}  {'share':>6} {'flip-flops':>10}\n")
            for path in sorted(gates, key=natural_key):
                gate = gates[path]
                flops = str(flip_flops.get(path, [0, 0])[0]) if flip_flops is not None else "-"
                stream.write(f"{path:<{width}}  {gate['clock']:<8} {gate['edges']:>8} {gate['enabled']:>8}  "
                             f"{share(gate):>6.4f} {flops:>10}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
