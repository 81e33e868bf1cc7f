#!/usr/bin/env python3
"""Seeded cases of the views script's constraint rules and hold merge, each of which must end as stated:
the reset exceptions of the top's constraints give one hold cut, an exception that no rule holds is refused,
and a merge passes only where the two sessions differ in the named ports' arcs alone."""

import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_views import merge_holds, port_names, view_constraints  # noqa: E402

RESET_EXCEPTIONS = """\
set_max_delay -ignore_clock_latency\\
    -from [list [get_ports {axi_aresetn}]\\
           [get_ports {rst_n}]]\\
    -to [list [get_cells {u_clock_gen.u_reset_axi.stage_first$_DFF_PP0_}]] 8.5000
set_false_path -hold\\
    -from [list [get_ports {axi_aresetn}]\\
           [get_ports {rst_n}]]\\
    -to [list [get_cells {u_clock_gen.u_reset_axi.stage_first$_DFF_PP0_}]]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n}]
"""


def timing(kind, value):
    return (f"\n      timing() {{\n        related_pin : \"clk\";\n        timing_type : {kind};\n"
            f"        rise_constraint(scalar) {{\n          values(\"{value}\");\n        }}\n      }}")


def view(hold_rst, setup_rst, hold_other):
    pins = [("rst_n", hold_rst, setup_rst), ("s_axi_wvalid", hold_other, "0.1")]
    text = "library (v) {\n  cell (lullaby_top) {"
    for name, hold, setup in pins:
        text += f"\n    pin(\"{name}\") {{\n      direction : input;"
        text += (timing("hold_rising", hold) if hold else "") + timing("setup_rising", setup)
        text += "\n    }"
    return text + "\n  }\n}\n"


def merged(full, held, ports=("rst_n",)):
    with tempfile.TemporaryDirectory() as folder:
        full_path, held_path = Path(folder) / "full.lib", Path(folder) / "held.lib"
        full_path.write_text(full)
        held_path.write_text(held)
        try:
            merge_holds(full_path, held_path, list(ports))
        except ValueError as error:
            return None, str(error)
        return full_path.read_text(), None


def constraints(text):
    with tempfile.TemporaryDirectory() as folder:
        source = Path(folder) / "layout.sdc"
        source.write_text(text)
        try:
            cuts = view_constraints(source, Path(folder) / "views.sdc")
            return cuts, (Path(folder) / "views.sdc").read_text(), None
        except ValueError as error:
            return None, None, str(error)


def main():
    results = []

    cuts, written, error = constraints(RESET_EXCEPTIONS)
    ok = (not error and len(cuts) == 1 and port_names(cuts[0][0]) == ["axi_aresetn", "rst_n"]
          and "get_cells" in cuts[0][1] and "set_driving_cell" not in written)
    results.append(("reset exceptions give one hold cut of both pins", ok, error or f"{cuts}"))

    _, _, error = constraints("set_false_path -from [get_ports {rst_n}] -through [get_pins {u_a/Y}]\n")
    results.append(("a false path through a pin is refused", bool(error), error or "passed"))

    _, _, error = constraints("set_multicycle_path 2 -setup -to [get_cells {u_a}]\n")
    results.append(("a multicycle path to cells is refused", bool(error), error or "passed"))

    _, _, error = constraints("set_false_path -from [get_ports {rst_n}]\n")
    results.append(("a false path from ports alone passes", not error, error or "passed"))

    text, error = merged(view("0.8", "0.3", "0.6"), view("0.6", "-0.4", "0.6"))
    ok = not error and '"0.6"' in text.split('pin("rst_n")')[1].split("hold_rising")[1][:120] \
        and '"0.3"' in text.split('pin("rst_n")')[1]
    results.append(("the held hold arc replaces the full one, the setup arc stays", ok, error or "merged"))

    _, error = merged(view("0.8", "0.3", "0.6"), view("0.6", "0.3", "0.5"))
    results.append(("a hold session that changes another port is refused", bool(error), error or "merged"))

    text, error = merged(view("0.8", "0.3", "0.6"), view(None, "0.3", "0.6"))
    ok = not error and "hold_rising" not in text.split('pin("rst_n")')[1].split('pin("s_axi_wvalid")')[0]
    results.append(("a port whose holds are all excepted keeps no hold arc", ok, error or "merged"))

    _, error = merged(view("0.8", "0.3", "0.6"), view("0.6", "0.3", "0.6"), ports=("rst_n", "axi_aresetn"))
    results.append(("a port that the view lacks is refused", bool(error), error or "merged"))

    failed = 0
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += not ok
    print(f"{len(results) - failed} of {len(results)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
