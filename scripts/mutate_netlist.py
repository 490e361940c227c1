#!/usr/bin/env python3
# Netlist with one gate inverted
import re
import sys
from collections import deque

CELL = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "SUM", "COUT", "HI", "LO"}

# Pairs of cells that differ only by an inverted output
COMPLEMENTS = {
    "and2": ("nand2", "X", "Y"),
    "nand2": ("and2", "Y", "X"),
    "or2": ("nor2", "X", "Y"),
    "nor2": ("or2", "Y", "X"),
    "xor2": ("xnor2", "X", "Y"),
    "xnor2": ("xor2", "Y", "X"),
    "a21o": ("a21oi", "X", "Y"),
    "a21oi": ("a21o", "Y", "X"),
    "o21a": ("o21ai", "X", "Y"),
    "o21ai": ("o21a", "Y", "X"),
    "a22o": ("a22oi", "X", "Y"),
    "a22oi": ("a22o", "Y", "X"),
    "buf": ("inv", "X", "Y"),
    "inv": ("buf", "Y", "X"),
}

STATEMENT = re.compile(r"(\s*)(" + CELL + r"(\w+?)_\d+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)


def main():
    source, target, register = sys.argv[1:4]
    text = open(source).read()
    statements = text.split(";")

    # Index the cells by the nets that they drive and read
    cells = {}
    driver = {}
    for index, statement in enumerate(statements):
        found = STATEMENT.fullmatch(statement)
        if not found:
            continue
        name = found.group(4).strip()
        pins = dict(PIN.findall(found.group(5)))
        cells[name] = (index, found.group(3), pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = name
    print(f"mutate_netlist: {len(cells)} cells read from {source}")

    start = [name for name in cells if name.lstrip("\\").startswith(register + "$")]
    if len(start) != 1:
        sys.exit(f"mutate_netlist: {len(start)} registers named {register}, expected one")

    # Walk back from the register's data pin to the nearest gate that has a complement
    queue = deque([cells[start[0]][2]["D"]])
    seen = set()
    while queue:
        net = queue.popleft()
        name = driver.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        index, function, pins = cells[name]
        if function in COMPLEMENTS:
            break
        queue.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    else:
        sys.exit(f"mutate_netlist: no gate with a complement drives {register}")

    # Swap the cell and rename its output pin
    complement, old_pin, new_pin = COMPLEMENTS[function]
    found = STATEMENT.fullmatch(statements[index])
    old_cell = found.group(2)
    new_cell = f"{CELL}{complement}_1"
    body = found.group(5).replace(f".{old_pin}(", f".{new_pin}(", 1)
    statements[index] = f"{found.group(1)}{new_cell} {found.group(4).rstrip()} ({body})"
    header = f"/* generated-by: mutate_netlist.py from {source}, {name} {old_cell} -> {new_cell} */\n"
    open(target, "w").write(header + ";".join(statements))
    print(f"mutate_netlist: {name} {old_cell} -> {new_cell}, found among {len(seen)} cells behind {register}")
    print(f"mutate_netlist: wrote {target}")


if __name__ == "__main__":
    main()
