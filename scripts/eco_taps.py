#!/usr/bin/env python3
"""Nets of a routed netlist that carry a given function of its registers, for a metal-only ECO.

Each wanted function is written over register outputs, named by the register's instance pattern. The
script evaluates every net in the fan-in of the named endpoints on random vectors, with the cells'
Liberty functions, and prints the net nearest an endpoint whose value equals the function or its
complement. The ECO is proved afterwards by sign-off's equivalence check; this only finds the tap.
"""

import argparse
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
OUTPUTS = ("Y", "X", "Q", "Q_N", "L_LO", "L_HI", "GCLK")


def liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[(cell, pin)] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//.*", "", text)
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)", body):
            pins[pin] = net.strip().replace(" ", "")
        cells[name.lstrip("\\")] = (master, pins)
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", text, re.M):
        assigns[left.replace(" ", "").lstrip("\\")] = right.replace(" ", "").lstrip("\\")
    return cells, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--endpoint", action="append", required=True,
                        help="INSTANCE_PATTERN/PIN whose fan-in is searched, nearest first")
    parser.add_argument("--source", action="append", required=True,
                        help="NAME=INSTANCE_PATTERN, a register whose Q net the function reads")
    parser.add_argument("--function", required=True, help="Python expression over the source names")
    parser.add_argument("--bias", action="append", default=[],
                        help="NAME=VALUE, held in half the vectors so that rare terms are reached")
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    cells, assigns = read_netlist(args.netlist)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net.lstrip("\\")] = name

    def net_of(name):
        return name.lstrip("\\")

    def canonical(net):
        seen = 0
        while net in assigns and seen < 10:
            net = assigns[net]
            seen += 1
        return net

    sources = {}
    for entry in args.source:
        label, pattern = entry.split("=", 1)
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = [name for name in cells if regex.match(name) and "Q" in cells[name][1]]
        if len(found) != 1:
            sys.exit("eco_taps: %s matches %d registers: %s" % (pattern, len(found), " ".join(found[:5])))
        sources[label] = net_of(cells[found[0]][1]["Q"])

    # Fan-in cones of the endpoints, breadth first, so that nearer nets come first
    order = []
    depth_of = {}
    for entry in args.endpoint:
        pattern, pin = entry.rsplit("/", 1)
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = [name for name in cells if regex.match(name)]
        if len(found) != 1:
            sys.exit("eco_taps: endpoint %s matches %d instances" % (pattern, len(found)))
        frontier = [(canonical(net_of(cells[found[0]][1][pin])), 0)]
        while frontier:
            net, depth = frontier.pop(0)
            if net in depth_of or depth > args.depth:
                continue
            depth_of[net] = depth
            order.append(net)
            name = driver.get(net)
            if name is None:
                continue
            master, pins = cells[name]
            if master.startswith(("sg13g2_dfr", "sg13g2_sdfr", "sg13g2_dll", "sg13g2_slgcp", "sg13g2_lgcp")):
                continue
            for input_pin, input_net in pins.items():
                if input_pin not in OUTPUTS:
                    frontier.append((canonical(net_of(input_net)), depth + 1))

    # Random vectors, bit-parallel, with the biased sources held in half of them
    generator = random.Random(args.seed)
    half = int("01" * (WIDTH // 2), 2)
    values = {}
    bias = dict(entry.split("=", 1) for entry in args.bias)
    for label, net in sources.items():
        value = generator.getrandbits(WIDTH)
        if label in bias:
            held = MASK if bias[label] == "1" else 0
            value = (value & ~half & MASK) | (held & half)
        values[net] = value
    reference = eval(args.function, {}, {label: values[net] for label, net in sources.items()}) & MASK

    unknown = object()

    def evaluate(net, stack=0):
        net = canonical(net)
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        name = driver.get(net)
        if name is None or stack > 40:
            values[net] = unknown
            return unknown
        master, pins = cells[name]
        if master.startswith(("sg13g2_dfr", "sg13g2_sdfr", "sg13g2_dll", "sg13g2_slgcp", "sg13g2_lgcp")):
            values[net] = unknown
            return unknown
        pin = next(pin for pin, value in pins.items() if canonical(net_of(value)) == net and pin in OUTPUTS)
        function = functions.get((master, pin))
        if function is None:
            values[net] = unknown
            return unknown
        inputs = {}
        for input_pin, input_net in pins.items():
            if input_pin in OUTPUTS:
                continue
            value = evaluate(net_of(input_net), stack + 1)
            if value is unknown:
                values[net] = unknown
                return unknown
            inputs[input_pin] = value
        result = eval(python_expression(function), {}, {"v": inputs}) & MASK
        values[net] = result
        return result

    matches = []
    for net in order:
        value = evaluate(net)
        if value is unknown:
            continue
        if value == reference:
            matches.append((depth_of[net], net, "true"))
        elif value == (~reference & MASK):
            matches.append((depth_of[net], net, "complement"))
    if not matches:
        sys.exit("eco_taps: no net in the fan-in of %s carries %s" % (" ".join(args.endpoint), args.function))
    matches.sort()
    for depth, net, polarity in matches:
        print("candidate %s %s depth %d" % (net, polarity, depth))
    depth, net, polarity = matches[0]
    print("tap %s %s" % (net, polarity))


if __name__ == "__main__":
    main()
