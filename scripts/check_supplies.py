#!/usr/bin/env python3
"""AVDD and AVSS apart from VDD and VSS in the top's GDS, each joined from its die pin to the ADC."""

import argparse
import sys
import time

import klayout.db as db

# IHP SG13G2 stream numbers of the metals from Metal1 up, and of the cuts between each pair
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126), ("TopMetal2", 134)]
CUTS = [("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66), ("TopVia1", 125), ("TopVia2", 133)]
# Metal is drawn, pin and fill shapes alike: fill that bridges two nets joins them as well.
CONDUCTING = (0, 2, 22)
LABEL = 25

ANALOG = ("AVDD", "AVSS")
EDGES = ("north", "east", "south", "west")
# A die pin's label lies within this distance of its edge (um)
PIN_REACH_UM = 5.0
# Supply names of the core, the kit's cells and its SRAMs
CORE = ("VDD", "VSS", "VDD!", "VSS!", "VDDARRAY!")


def extract(layout, top, threads):
    netlist_maker = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    netlist_maker.threads = threads
    metals = []
    for name, number in METALS:
        parts = [netlist_maker.make_layer(layout.layer(number, datatype)) for datatype in CONDUCTING]
        metal = parts[0] + parts[1] + parts[2]
        netlist_maker.register(metal, name)
        labels = netlist_maker.make_text_layer(layout.layer(number, LABEL), f"{name}.label")
        netlist_maker.connect(metal)
        netlist_maker.connect(metal, labels)
        metals.append(metal)
    for (name, number), below, above in zip(CUTS, metals, metals[1:]):
        cut = netlist_maker.make_layer(layout.layer(number, 0), name)
        netlist_maker.connect(cut)
        netlist_maker.connect(below, cut)
        netlist_maker.connect(cut, above)
    netlist_maker.extract_netlist()
    return netlist_maker, dict(zip((name for name, _ in METALS), metals))


class Labels:
    """Every label that a net reaches, its own and those of the nets inside the cells that it joins."""

    def __init__(self):
        self.known = {}

    def of(self, net):
        key = (net.circuit().name, net.cluster_id)
        if key in self.known:
            return self.known[key]
        found = {name for name in (net.name or "").split(",") if name}
        self.known[key] = found
        for pin in net.each_subcircuit_pin():
            inner = pin.subcircuit().circuit_ref().net_for_pin(pin.pin_id())
            if inner is not None:
                found |= self.of(inner)
        return found


def adc_pins(net, adc_cell):
    """Names of the ADC's supply pins that the net joins, by the label inside the ADC."""
    names = set()
    for pin in net.each_subcircuit_pin():
        circuit = pin.subcircuit().circuit_ref()
        if circuit.name == adc_cell:
            inner = circuit.net_for_pin(pin.pin_id())
            names.update(name for name in ((inner.name if inner else "") or "").split(",") if name)
    return names


def pin_labels(layout, top, name):
    """Each label of NAME on a metal's label layer of the top cell, with its metal and position."""
    found = []
    for metal, number in METALS:
        index = layout.find_layer(number, LABEL)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            if shape.text_string == name:
                found.append((metal, db.Point(shape.text.x, shape.text.y)))
    return found


def edge_distance(box, point, edge):
    return {"north": box.top - point.y, "east": box.right - point.x,
            "south": point.y - box.bottom, "west": point.x - box.left}[edge]


def judge_pins(name, layout, top, netlist_maker, metals, edge, adc_cell):
    """Every die pin of a supply on its edge and joined to the ADC's pin of the same name, one by one."""
    faults = []
    passed = 0
    labels = pin_labels(layout, top, name)
    if not labels:
        return 0, [f"{name}: {top.name} has no die pin labelled {name}"]
    for metal, point in labels:
        where = f"{name} pin on {metal} at ({point.x * layout.dbu:.2f}, {point.y * layout.dbu:.2f})"
        distance = edge_distance(top.bbox(), point, edge) * layout.dbu
        net = netlist_maker.probe_net(metals[metal], point)
        if distance > PIN_REACH_UM:
            faults.append(f"{where} lies {distance:.2f} um from the {edge} edge")
        elif net is None:
            faults.append(f"{where} stands on no {metal} shape")
        elif name not in adc_pins(net, adc_cell):
            faults.append(f"{where} does not reach the ADC's {name} pin")
        else:
            passed += 1
            print(f"{where} is on the {edge} edge and joins the ADC's {name} pin")
    return passed, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="lullaby_top")
    parser.add_argument("--adc", default="adc_4ch12", help="cell name of the ADC macro")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--pin-edge", choices=EDGES,
                        help="die edge of the AVDD and AVSS pins, each of which is then judged on its own")
    args = parser.parse_args()

    started = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    faults = []
    passed = 0
    if top is None:
        print(f"FAIL {args.gds} has no cell {args.top}")
        print("0 passed, 1 failed")
        return 1
    adc = layout.cell(args.adc)
    placed = 0
    if adc is not None:
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == adc.cell_index())
    if placed != 1:
        faults.append(f"the ADC ({args.adc}) is placed {placed} times in {args.top}, not once")

    netlist_maker, metals = extract(layout, top, args.threads)
    circuit = netlist_maker.netlist().circuit_by_name(args.top)
    labels = Labels()
    print(f"{args.gds}: connectivity of Metal1 to TopMetal2 extracted in {time.time() - started:.0f} s")

    for name in ANALOG:
        # Every net that reaches the supply, at the top or inside any cell, must reach nothing else.
        reaching = [net for net in circuit.each_net() if name in labels.of(net)]
        foreign = sorted({label for net in reaching for label in labels.of(net)} - {name})
        if not reaching:
            faults.append(f"{name}: no net carries the label {name}")
        elif foreign:
            supplies = [label for label in foreign if label in CORE + ANALOG]
            signals = [label for label in foreign if label not in supplies]
            touched = supplies + [f"{len(signals)} signal nets such as {signals[0]}"] if signals else supplies
            faults.append(f"{name} touches {', '.join(touched)}")
        else:
            passed += 1
            print(f"{name} is apart: no net that reaches it carries another label ({len(reaching)} at the top)")

        if args.pin_edge:
            pin_passed, pin_faults = judge_pins(name, layout, top, netlist_maker, metals, args.pin_edge, args.adc)
            passed += pin_passed
            faults += pin_faults
            continue

        # The die pin's net must be the net of the ADC's own pin.
        at_pin = [net for net in circuit.each_net() if name in (net.name or "").split(",")]
        joined = [net for net in at_pin if name in adc_pins(net, args.adc)]
        if not at_pin:
            faults.append(f"{name}: {args.top} has no die pin labelled {name}")
        elif not joined:
            faults.append(f"{name}: the die pin does not reach the ADC's {name} pin")
        else:
            passed += 1
            print(f"{name} joins its die pin to the ADC's {name} pin")

    # VDD against VSS is the LVS run's to judge, but a short there is worth a line here too.
    if any({"VDD", "VSS"} <= labels.of(net) for net in circuit.each_net()):
        print("note: VDD and VSS meet in this layout")

    print()
    for fault in faults:
        print("FAIL", fault)
    print(f"{passed} passed, {len(faults)} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
