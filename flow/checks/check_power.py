#!/usr/bin/env python3
"""Fail on an unconnected supply: pins off the grid, floating grid shapes, missing supply pins."""

import argparse

from deflib import Def, fail, read_key_values, run


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="power_grid.txt of the power grid stage")
    parser.add_argument("def_file", help="a DEF of the design with its grid")
    parser.add_argument("--pin-layer", default="M6")
    options = parser.parse_args()
    values = read_key_values(options.report, {"unconnected_supply_pins": True, "check_power_grid": True})
    problems = []
    unconnected = int(values["unconnected_supply_pins"][0][0])
    if unconnected:
        problems.append(f"{unconnected} supply pins of cells are on no net")
    verdicts = {words[0]: words[1] for words in values["check_power_grid"]}
    for net in ("VDD", "VSS"):
        if verdicts.get(net) != "pass":
            problems.append(f"check_power_grid on {net}: {verdicts.get(net, 'not run')}")
    design = Def(options.def_file)
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = design.pins.get(net)
        if not pin or pin["use"] != use:
            problems.append(f"no {use} pin {net}")
        elif options.pin_layer not in pin["layers"]:
            problems.append(f"{net} pin is not on {options.pin_layer}")
    if problems:
        fail("; ".join(problems))
    return [f"0 unconnected supply pins, VDD and VSS grids connected, pins on {options.pin_layer}"]


if __name__ == "__main__":
    run(check)
