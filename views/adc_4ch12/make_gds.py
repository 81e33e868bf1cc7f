#!/usr/bin/env python3
"""Draws the ADC macro's GDS from its LEF: outline, pin shapes and pin labels."""

import argparse
from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

# IHP SG13G2 stream numbers: drawing, pin and text datatypes
LAYERS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
DRAWING = 0
PIN = 2
TEXT = 25
BOUNDARY = (189, 4)


def read_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    for raw in path.read_text().splitlines():
        words = raw.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = []
        elif key == "OBS":
            in_obs = True
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and pin and not in_obs:
            pins[pin].append((layer, [float(v) for v in words[1:5]]))
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, default=HERE / "adc_4ch12.lef")
    parser.add_argument("output", type=Path, nargs="?", default=ROOT / "build/adc/adc_4ch12.gds")
    args = parser.parse_args()

    macro, size, pins = read_lef(args.lef)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(macro)

    outline = layout.layer(*BOUNDARY)
    cell.shapes(outline).insert(db.DBox(0, 0, size[0], size[1]))

    for name, shapes in pins.items():
        for layer, (x1, y1, x2, y2) in shapes:
            number = LAYERS[layer]
            box = db.DBox(x1, y1, x2, y2)
            cell.shapes(layout.layer(number, DRAWING)).insert(box)
            cell.shapes(layout.layer(number, PIN)).insert(box)
            label = db.DText(name, db.DTrans(box.center().x, box.center().y))
            cell.shapes(layout.layer(number, TEXT)).insert(label)

    # no timestamps, so that the same LEF always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    args.output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.output), options)
    print(f"{args.output}: {macro}, {len(pins)} pins")


if __name__ == "__main__":
    main()
