#!/usr/bin/env python3
"""Hold the placed slice and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
from collections import defaultdict

from deflib import Def, fail, read_key_values, read_lef_macro, run

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def read_netlist(path):
    """Instances with their master and pin-to-net map, from a flat gate netlist."""
    with open(path) as source:
        text = re.sub(r"//.*", "", source.read())
    body = text[text.index(";") + 1:]
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def trace_chains(instances, chains, excluded):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads[net].append((name, pin))
    flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}

    def next_scan_input(net):
        """Follow a net through buffers and inverters to the scan input or port buffer it feeds."""
        pending, seen, found = [net], set(), []
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads[current]:
                master, pins = instances[name]
                if pin == "SI" and name in flops:
                    found.append(name)
                elif pin == "A" and PASS_THROUGH.match(master):
                    if name.startswith("scan_out_buffer_"):
                        found.append(name)
                    else:
                        pending.append(pins.get("Y", ""))
        return found

    def reaches_port(net):
        """The net a chain's output buffer drives, past any buffers that timing repair put behind it."""
        for _ in range(16):
            followers = [name for name, pin in loads[net] if pin == "A" and PASS_THROUGH.match(instances[name][0])]
            if len(loads[net]) != 1 or len(followers) != 1:
                return net
            net = instances[followers[0]][1].get("Y", "")
        return net

    problems, lengths, visited = [], [], set()
    for chain in range(chains):
        net, length, last = f"scan_in[{chain}]", 0, None
        while True:
            found = next_scan_input(net)
            if len(found) != 1:
                problems.append(f"chain {chain} forks or breaks after {last or 'scan_in'} ({len(found)} scan inputs)")
                break
            step = found[0]
            if step == f"scan_out_buffer_{chain}":
                if reaches_port(instances[step][1].get("Y", "")) != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} does not end on scan_out[{chain}]")
                break
            if step in visited:
                problems.append(f"chain {chain} meets {step} a second time")
                break
            visited.add(step)
            length += 1
            last = step
            net = instances[step][1].get("QN", "")
        lengths.append(length)
        if last and any(fnmatch.fnmatch(last, pattern) for pattern in excluded):
            problems.append(f"chain {chain} ends on the synchronizer stage {last}")
    missing = flops - visited
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > max(1, max(lengths) // 50):
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")
    # scan_en reaches the scan flops and clock gates through a buffer tree
    direct = [name for name, pin in enable_loads(instances) if pin == "SE"]
    if direct:
        problems.append(f"scan_en drives {len(direct)} SE pins straight from the port, such as {direct[0]}")
    return problems, lengths


def enable_loads(instances):
    return [(name, pin) for name, (master, pins) in instances.items()
            for pin, net in pins.items() if net == "scan_en"]


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--master", default="fakeregfile_64x64")
    parser.add_argument("--lef", required=True, help="the macro's LEF")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--exclude", default="", help="flops that must end no chain")
    parser.add_argument("--min-layer", required=True)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--top-layer", default="M6")
    options = parser.parse_args()
    design = Def(options.def_file)
    units = design.units
    problems, notes = [], []

    # utilization
    summary = read_key_values(options.summary, {key: True for key in (
        "wns_ps", "tns_ps", "cell_area_um2", "core_area_um2", "macro_area_um2", "macro_halo_area_um2", "utilization",
        "instances")})
    utilization = float(summary["utilization"][0][0])
    if abs(utilization - options.utilization) > options.tolerance:
        problems.append(f"utilization {utilization:.3f}, target {options.utilization} within {options.tolerance}")
    notes.append(f"utilization {utilization:.3f}")

    # keep-outs: no row within the halo of a macro
    halo = round(options.halo * units)
    macro_width, macro_height, _ = read_lef_macro(options.lef, options.master)
    size = (round(macro_width * units), round(macro_height * units))
    macros = {name: item for name, item in design.components.items() if item["master"] == options.master}
    if not macros:
        problems.append(f"no {options.master} in the DEF")
    for name, macro in macros.items():
        if macro["orient"] != "N":
            problems.append(f"{name} is placed {macro['orient']}, expected N (R0)")
        box = (macro["x"], macro["y"], macro["x"] + size[0], macro["y"] + size[1])
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for row in design.rows:
            if row[0] < keep_out[2] and keep_out[0] < row[2] and row[1] < keep_out[3] and keep_out[1] < row[3]:
                problems.append(f"a row at {row[:2]} enters the {options.halo} um keep-out of {name}")
                break
    notes.append(f"{len(macros)} macros in R0 with {options.halo} um keep-outs")

    # pins on their edges
    die = design.die
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name.startswith("pkt_in_"):
            edge, distance = "west", pin["x"] - die[0]
        elif name.startswith("pkt_out_"):
            edge, distance = "east", die[2] - pin["x"]
        else:
            edge, distance = "north", die[3] - pin["y"]
        if distance > units:
            problems.append(f"pin {name} is not on the {edge} edge")
    clock = design.pins.get("clk_core")
    if not clock or abs(clock["x"] - (die[0] + die[2]) / 2) > 0.05 * (die[2] - die[0]):
        problems.append("clk_core is not at the north centre")
    notes.append(f"{len(design.pins)} pins on their edges")

    # routing layers
    for layer in (options.min_layer, options.max_layer):
        if layer not in LAYERS:
            problems.append(f"unknown routing layer {layer}")
    if LAYERS.index(options.max_layer) > LAYERS.index(options.top_layer):
        problems.append(f"routing reaches {options.max_layer}, above {options.top_layer}")
    high = {layer for pin in design.pins.values() for layer in pin["layers"]} - set(LAYERS[:LAYERS.index(options.top_layer) + 1])
    if high:
        problems.append(f"pins on {', '.join(sorted(high))}, above {options.top_layer}")
    notes.append(f"routing {options.min_layer} to {options.max_layer}")

    # scan chains
    chain_problems, lengths = trace_chains(read_netlist(options.netlist), options.chains, options.exclude.split())
    problems.extend(chain_problems)
    notes.append(f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")

    if problems:
        fail(f"{len(problems)} problems\n    " + "\n    ".join(problems[:40]))
    return notes


if __name__ == "__main__":
    run(check)
