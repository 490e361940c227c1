#!/usr/bin/env python3
"""Flow timing against sign-off timing on one routed layout."""

import csv
import sys


def load(path):
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            rows[(row["kind"], row["name"])] = row
    if not rows:
        sys.exit(f"compare_timing: {path} holds no rows")
    return rows


def region(row, width, height):
    column = min(2, int(3 * float(row["x"]) / width))
    line = min(2, int(3 * float(row["y"]) / height))
    return ("south", "middle", "north")[line] + "-" + ("west", "centre", "east")[column]


def compare_arrivals(corner, flow, signoff):
    keys = [key for key in signoff if key[0].startswith("arrival_")]
    missing = [key for key in keys if key not in flow]
    if missing:
        sys.exit(f"compare_timing: {len(missing)} sinks at {corner} lack a flow arrival, such as {missing[0][1]}")
    width = max(float(signoff[key]["x"]) for key in keys) + 1.0
    height = max(float(signoff[key]["y"]) for key in keys) + 1.0
    groups = {}
    for key in keys:
        kind = key[0][len("arrival_"):]
        place = "every SRAM" if kind == "sram" else region(signoff[key], width, height)
        difference = float(signoff[key]["value"]) - float(flow[key]["value"])
        groups.setdefault((kind, place), []).append((difference, float(signoff[key]["value"])))
    print(f"\nClock arrival at {corner}, sign-off minus flow (ns)")
    print(f"{'clock':10} {'region':15} {'sinks':>6} {'arrival':>8} {'mean':>7} {'least':>7} {'most':>7}")
    spread = []
    for (kind, place), values in sorted(groups.items()):
        differences = [value[0] for value in values]
        spread.extend(differences)
        print(f"{kind:10} {place:15} {len(values):6d} {sum(v[1] for v in values) / len(values):8.3f} "
              f"{sum(differences) / len(differences):7.3f} {min(differences):7.3f} {max(differences):7.3f}")
    return min(spread), max(spread)


def compare_slack(corner, kind, flow, signoff, count):
    keys = [key for key in signoff if key[0] == kind]
    keys.sort(key=lambda key: float(signoff[key]["value"]))
    worst = keys[:count]
    flow_worst = sorted((key for key in flow if key[0] == kind), key=lambda key: float(flow[key]["value"]))[:count]
    for key in flow_worst:
        if key not in worst:
            worst.append(key)
    print(f"\n{'Setup' if kind == 'slack_max' else 'Hold'} at {corner}: the {count} worst endpoints of each timing (ns)")
    print(f"{'endpoint':60} {'flow':>7} {'sign-off':>8} {'difference':>10}")
    differences = []
    for key in worst:
        if key not in flow:
            sys.exit(f"compare_timing: {key[1]} has no flow slack at {corner}")
        flow_slack = float(flow[key]["value"])
        signoff_slack = float(signoff[key]["value"])
        differences.append(signoff_slack - flow_slack)
        print(f"{key[1][-60:]:60} {flow_slack:7.3f} {signoff_slack:8.3f} {signoff_slack - flow_slack:10.3f}")
    flow_least = min(float(flow[key]["value"]) for key in flow if key[0] == kind)
    signoff_least = float(signoff[keys[0]]["value"])
    print(f"worst: flow {flow_least:.3f}, sign-off {signoff_least:.3f}; "
          f"sign-off minus flow on these endpoints {min(differences):.3f} to {max(differences):.3f}")
    return min(differences)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: compare_timing.py FLOW_SS.csv SIGNOFF_SS.csv FLOW_FF.csv SIGNOFF_FF.csv")
    flow_ss, signoff_ss, flow_ff, signoff_ff = (load(path) for path in sys.argv[1:])
    print("compare_timing: flow against sign-off parasitics, same layout and constraints")
    compare_arrivals("ss", flow_ss, signoff_ss)
    compare_arrivals("ff", flow_ff, signoff_ff)
    setup = compare_slack("ss", "slack_max", flow_ss, signoff_ss, 20)
    hold = compare_slack("ff", "slack_min", flow_ff, signoff_ff, 20)
    print(f"\nsetup margin needed: {max(0.0, -setup):.3f} ns; hold margin needed: {max(0.0, -hold):.3f} ns")


main()
