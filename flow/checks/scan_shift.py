#!/usr/bin/env python3
"""Scan shift simulation of a netlist: chain table and cell models before the run, verdict after it."""

import argparse
import re
import sys
from pathlib import Path

from deflib import fail, run, run_setup

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
MODEL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
KIT_SUFFIX = "_ASAP7_75t_R"
CLOCK_PERIOD_NS = 10
COMPARED_BITS = 128


class Netlist:
    """Ports and cell connections of a flat Verilog netlist."""

    def __init__(self, path):
        text = Path(path).read_text()
        header = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
        if not header:
            fail(f"{path}: no module")
        self.name = header.group(1)
        body = header.group(3)
        self.ports = []
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                self.ports.append((direction, width, name.strip()))
        self.cells = {}
        self.driver = {}
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
        for match in statement.finditer(body):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and not net.startswith("{"):
                    self.driver[net] = (name, pin)
        for lhs, rhs in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.driver[lhs] = ("assign", rhs)

    def masters(self):
        return {master for master, _ in self.cells.values()}

    def trace(self, net, limit):
        """Walk back from a scan output to a port. Returns (port, flops, inversions) or a reason."""
        flops = 0
        inversions = 0
        while flops <= limit:
            if re.fullmatch(r"scan_in\[\d+\]", net):
                return net, flops, inversions
            if net not in self.driver:
                return f"net {net} has no driver"
            name, pin = self.driver[net]
            if name == "assign":
                net = pin
                continue
            master, pins = self.cells[name]
            if SCAN_FLOP.match(master) and pin == "QN":
                flops += 1
                inversions += 1
                net = pins.get("SI", "")
            elif BUFFER.match(master):
                net = pins["A"]
            elif INVERTER.match(master):
                inversions += 1
                net = pins["A"]
            else:
                return f"net {net} is driven by {master} {name}"
        return "no scan input within the expected length"


def read_stitch_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) >= 4 and words[0] == "chain" and words[2] == "length":
                lengths[int(words[1])] = int(words[3])
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        fail(f"{path}: no chains numbered from 0")
    return [lengths[chain] for chain in sorted(lengths)]


def write_cell_models(models_dir, masters, out):
    """The kit ships RVT models only, so L and SL cells get copies renamed from their RVT twin."""
    blocks = {}
    primitives = {}
    for kind in MODEL_FILES:
        found = sorted(Path(models_dir).glob(f"asap7sc7p5t_{kind}_RVT_*.v"))
        if not found:
            fail(f"{models_dir}: no {kind} cell models")
        text = found[0].read_text()
        for block in re.findall(r"^primitive\b.*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(block.split()[1], block)
        for block in re.findall(r"^module\b.*?^endmodule", text, re.M | re.S):
            blocks[block.split()[1].split("(")[0]] = block

    lines = ["`timescale 1ns/10ps"] + list(primitives.values())
    missing = []
    for master in sorted(masters):
        twin = re.sub(r"_ASAP7_75t_(L|SL|R)$", KIT_SUFFIX, master)
        if twin not in blocks:
            missing.append(master)
            continue
        lines.append(re.sub(rf"\b{twin}\b", master, blocks[twin], count=1))
    Path(out).write_text("\n\n".join(lines) + "\n")
    return missing


def write_dut(netlist, chain_count, out):
    driven = {"clk_core", "scan_en", "rst_core_n", "scan_in", "scan_out"}
    connections = []
    for direction, width, name in netlist.ports:
        if name in driven:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    widths = {name: width for _, width, name in netlist.ports}
    expected = f"[{chain_count - 1}:0]"
    for name in ("scan_in", "scan_out"):
        if widths.get(name) != expected:
            fail(f"{name} is {widths.get(name)} in the netlist, the stitch report has {chain_count} chains")
    for name in ("clk_core", "scan_en", "rst_core_n"):
        if name not in widths:
            fail(f"the netlist has no port {name}")
    text = f"{netlist.name} dut (\n" + ",\n".join(connections) + "\n);\n"
    Path(out).write_text(text)


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lengths = read_stitch_report(args.chains)
    netlist = Netlist(args.netlist)
    flops = sum(1 for master, _ in netlist.cells.values() if SCAN_FLOP.match(master))
    notes = [f"{args.netlist}: {len(netlist.cells)} cells, {flops} scan flops"]
    if flops != sum(lengths):
        notes.append(f"the stitch report lists {sum(lengths)} flops on its chains, the netlist has {flops}")

    # Expected polarity from a walk back along each chain
    # A chain whose walk breaks still runs with either polarity allowed, so
    # that the simulation shows where it fails.
    inverted = []
    for chain, length in enumerate(lengths):
        walk = netlist.trace(f"scan_out[{chain}]", length + 1)
        if isinstance(walk, str):
            notes.append(f"chain {chain}: netlist walk breaks, {walk}")
            inverted.append(-1)
            continue
        port, walked, inversions = walk
        if port != f"scan_in[{chain}]" or walked != length:
            notes.append(f"chain {chain}: netlist walk reaches {port} after {walked} flops, the report says {length}")
        inverted.append(inversions % 2)
        notes.append(f"chain {chain}: {walked} flops, {inversions} inversions from {port}")

    # Chain table
    table = [
        f"localparam int CHAIN_COUNT = {len(lengths)};",
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam int CHAIN_INVERTED [CHAIN_COUNT] = '{{{', '.join(map(str, inverted))}}};",
        f"localparam int LONGEST_CHAIN = {max(lengths)};",
        f"localparam int COMPARED_BITS = {args.compared_bits};",
        f"localparam int CLOCK_PERIOD = {CLOCK_PERIOD_NS};",
    ]
    (out / "scan_chains.svh").write_text("\n".join(table) + "\n")
    write_dut(netlist, len(lengths), out / "scan_shift_dut.svh")

    missing = write_cell_models(args.models, netlist.masters() - {"fakeregfile_64x64"}, out / "cells.v")
    if missing:
        fail(f"no cell model for {', '.join(missing)}")

    sources = [str((out / "cells.v").resolve()), str(Path(args.netlist).resolve())] + [str(Path(f).resolve()) for f in args.sources]
    (out / "files.f").write_text(f"+incdir+{out.resolve()}\n" + "\n".join(sources) + "\n")
    return notes


def judge(args):
    lengths = read_stitch_report(args.chains)
    text = Path(args.log).read_text()
    results = re.findall(r"^chain (\d+) length (\d+) inverted (-?\d) compared (\d+) mismatches (\d+) "
                         r"unknown (\d+) first known (-?\d+): (ok|FAIL)", text, re.M)
    summary = re.search(r"^scan shift: (\d+) of (\d+) chains passed", text, re.M)
    if not summary:
        fail(f"{args.log}: the simulation did not finish")
    seen = {int(chain): result for chain, *result in results}
    if sorted(seen) != list(range(len(lengths))):
        fail(f"{args.log}: results for chains {sorted(seen)}, expected 0 to {len(lengths) - 1}")
    notes = []
    failed = []
    for chain, length in enumerate(lengths):
        simulated, inverted, compared, mismatches, unknown, first_known, verdict = seen[chain]
        notes.append(f"chain {chain}: length {simulated}, inverted {inverted}, {compared} bits compared, "
                     f"{mismatches} mismatches, {unknown} unknown, output known from cycle {first_known}: {verdict}")
        if verdict != "ok" or int(simulated) != length or int(compared) < COMPARED_BITS:
            failed.append(chain)
    if failed or summary.group(1) != summary.group(2) or int(summary.group(2)) != len(lengths):
        for note in notes:
            print(f"  {note}")
        fail(f"chains {', '.join(map(str, failed)) or 'none'} failed, {summary.group(0)}")
    return notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    before = steps.add_parser("prepare")
    before.add_argument("--netlist", required=True)
    before.add_argument("--chains", required=True, help="stitch report")
    before.add_argument("--models", required=True, help="folder of the kit's cell models")
    before.add_argument("--out", required=True)
    before.add_argument("--compared-bits", type=int, default=COMPARED_BITS)
    before.add_argument("sources", nargs="*", help="macro models")
    after = steps.add_parser("judge")
    after.add_argument("--chains", required=True)
    after.add_argument("--log", required=True)
    args = parser.parse_args()
    if args.step == "judge":
        run(lambda: judge(args))
        return 0

    return run_setup(prepare, args)


if __name__ == "__main__":
    sys.exit(main())
