#!/usr/bin/env python3
"""Swap the scan inputs of two flip-flops in a DEF, to make a bad chain."""

import argparse
import re
import sys


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def chain_members(chain_file, chain):
    members = []
    current = None
    with open(chain_file) as stream:
        for line in stream:
            match = re.match(r"chain (\d+) ", line)
            if match:
                current = int(match.group(1))
            elif current == chain and line.strip():
                members.append(line.strip())
    return members


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the stitching")
    parser.add_argument("--first", type=int, required=True, help="chain of the first flip-flop")
    parser.add_argument("--second", type=int, required=True, help="chain of the second flip-flop")
    parser.add_argument("--pin", default="SCD")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the second flip-flop of each chain, so that both chains carry on past it
    first = chain_members(args.chains, args.first)[1]
    second = chain_members(args.chains, args.second)[1]
    print(f"swap_scan_inputs: {first} (chain {args.first}) and {second} (chain {args.second})")
    a = f"( {def_name(first)} {args.pin} )"
    b = f"( {def_name(second)} {args.pin} )"

    with open(args.def_file) as stream:
        text = stream.read()
    if text.count(a) != 1 or text.count(b) != 1:
        sys.exit(f"swap_scan_inputs: each pin must appear once in {args.def_file}")
    text = text.replace(a, "\x00").replace(b, a).replace("\x00", b)
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"swap_scan_inputs: wrote {args.out}")


if __name__ == "__main__":
    main()
