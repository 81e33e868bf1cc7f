#!/usr/bin/env python3
"""Clock tree cells and register depths of a routed DEF, traced from the clk port."""
import argparse
import collections
import re

OUTPUTS = {"X", "Y", "GCLK"}
INPUTS = {"A", "CLK", "A0", "A1", "S"}
TREE_CELLS = ("buf", "inv", "lgcp", "dly", "mux")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--port", default="clk")
    args = parser.parse_args()

    text = open(args.def_file).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    master = dict(re.findall(r"\n\s*- (\S+) (\S+)", components))
    nets = {}
    for block in text[text.index("\nNETS"):text.index("END NETS")].split(";"):
        name = re.match(r"\s*- (\S+)", block)
        if name:
            nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
    driven = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in OUTPUTS:
                driven[inst] = net

    start = next(net for net, pins in nets.items() if ("PIN", args.port) in pins)
    depth = {start: 0}
    queue = [start]
    registers = collections.Counter()
    tree = collections.Counter()
    while queue:
        net = queue.pop(0)
        for inst, pin in nets[net]:
            cell = master.get(inst, "")
            is_tree = any(kind in cell for kind in TREE_CELLS)
            if pin == "CLK" and not is_tree and cell.startswith("sg13g2_"):
                registers[depth[net]] += 1
            elif is_tree and pin in INPUTS and inst in driven and driven[inst] not in depth:
                depth[driven[inst]] = depth[net] + 1
                queue.append(driven[inst])
                tree[cell] += 1
    print(f"registers {sum(registers.values())}, cells from {args.port} to a register: "
          + ", ".join(f"{level} ({count})" for level, count in sorted(registers.items())))
    print(f"tree cells {sum(tree.values())}: " + ", ".join(f"{cell} {count}" for cell, count in tree.most_common()))


if __name__ == "__main__":
    main()
