#!/usr/bin/env python3
"""Hold the placed top to its scan plan: chains, clock domains, exclusions and scan_en."""

import argparse
import fnmatch
import re
from collections import defaultdict

from deflib import fail, run

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "H", "L", "CON", "SN"}
SLICE_CHAINS = 8


class Netlist:
    """Masters and connections from the COMPONENTS, PINS and NETS of a DEF."""

    def __init__(self, path, block_outputs):
        with open(path) as source:
            text = source.read()
        self.masters = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)", self._section(text, "COMPONENTS", path), re.M):
            self.masters[match.group(1).replace("\\", "")] = match.group(2)
        self.inputs = set()
        for statement in self._section(text, "PINS", path).split(";"):
            pin = re.match(r"\s*- (\S+) .*\+ DIRECTION INPUT", statement, re.S)
            if pin:
                self.inputs.add(pin.group(1).replace("\\", ""))
        self.loads = defaultdict(list)
        self.driver = {}
        self.pins = defaultdict(dict)
        self.port_net = {}
        for statement in self._section(text, "NETS", path).split(";"):
            head = re.match(r"\s*- (\S+)", statement)
            if not head:
                continue
            net = head.group(1).replace("\\", "")
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
                inst = inst.replace("\\", "")
                pin = pin.replace("\\", "")
                if inst == "PIN":
                    self.port_net[pin] = net
                    if pin in self.inputs:
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pins[inst][pin] = net
                master = self.masters.get(inst, "")
                if pin in block_outputs.get(master, OUTPUT_PINS):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    @staticmethod
    def _section(text, name, path):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            fail(f"{path}: no {name} section")
        return match.group(1)

    def is_pass_through(self, inst):
        return PASS_THROUGH.match(self.masters.get(inst, "")) is not None

    def forward(self, net):
        """Every net and load reached from a net through buffers and inverters."""
        pending, seen, reached = [net], set(), []
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads[current]:
                if inst != "PIN" and pin == "A" and self.is_pass_through(inst):
                    output = self.pins[inst].get("Y")
                    if output:
                        pending.append(output)
                else:
                    reached.append((inst, pin))
        return reached

    def backward(self, net):
        """The net behind a net's buffers and inverters, and the driver found there."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or not self.is_pass_through(driver[0]):
                return net, driver
            net = self.pins[driver[0]].get("A")
        return net, None

    def clock_root(self, inst):
        net = self.pins[inst].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = self.masters.get(driver[0], "")
            if master.startswith("ICG"):
                net = self.pins[driver[0]].get("CLK")
            elif self.is_pass_through(driver[0]):
                net = self.pins[driver[0]].get("A")
            else:
                return None
        return None


def block_outputs(path):
    """Output pins of each macro in a LEF file."""
    with open(path) as source:
        text = source.read()
    outputs = {}
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
        outputs[macro.group(1)] = set(re.findall(r"^\s*PIN (\S+)\s+DIRECTION OUTPUT", macro.group(2), re.M))
    return outputs


def trace_chain(netlist, chain, flops):
    """The flops of one chain, in order, and what went wrong on the way."""
    net = netlist.port_net.get(f"scan_in[{chain}]")
    if net is None:
        return [], [f"scan_in[{chain}] is not connected"]
    order, problems = [], []
    while True:
        reached = netlist.forward(net)
        following = [inst for inst, pin in reached if pin == "SI" and inst in flops]
        ends = [pin for inst, pin in reached if inst == "PIN" and pin == f"scan_out[{chain}]"]
        if len(following) + len(ends) != 1:
            where = order[-1] if order else f"scan_in[{chain}]"
            problems.append(f"chain {chain} forks or breaks after {where} "
                            f"({len(following)} scan inputs, {len(ends)} scan outputs)")
            break
        if ends:
            break
        step = following[0]
        if step in order:
            problems.append(f"chain {chain} meets {step} a second time")
            break
        order.append(step)
        net = netlist.pins[step].get("QN")
    return order, problems


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="the slice abstract")
    parser.add_argument("--chains", nargs="+", required=True,
                        help="CHAIN:CLOCK for each chain of the top's own flops, such as 8:clk_core")
    parser.add_argument("--exclude", default="", help="flops that must stay off the chains")
    parser.add_argument("--max-fanout", type=int, default=64, help="largest fanout of a net in the scan_en tree")
    options = parser.parse_args()
    netlist = Netlist(options.def_file, block_outputs(options.lef))
    excluded = options.exclude.split()
    problems, notes = [], []

    flops = {inst for inst, master in netlist.masters.items() if master.startswith("SDFH")}
    if not flops:
        fail(f"{options.def_file}: no scan flops")

    # own chains
    stitched = set()
    lengths = defaultdict(list)
    for entry in options.chains:
        chain, clock = entry.split(":")
        order, chain_problems = trace_chain(netlist, int(chain), flops)
        problems.extend(chain_problems)
        stitched.update(order)
        lengths[clock].append(len(order))
        foreign = [inst for inst in order if netlist.clock_root(inst) != clock]
        if foreign:
            problems.append(f"chain {chain} holds {len(foreign)} flops outside {clock}, such as {foreign[0]}")
        if order and any(fnmatch.fnmatch(order[-1], pattern) for pattern in excluded):
            problems.append(f"chain {chain} ends on {order[-1]}")
        notes.append(f"chain {chain} ({clock}): {len(order)} flops")
    missing = flops - stitched
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    kept_out = [inst for inst in stitched if any(fnmatch.fnmatch(inst, pattern) for pattern in excluded)]
    if kept_out:
        problems.append(f"{len(kept_out)} excluded flops on a chain, such as {sorted(kept_out)[0]}")
    for clock, counts in lengths.items():
        if max(counts) - min(counts) > max(2, max(counts) // 100):
            problems.append(f"{clock} chain lengths {min(counts)} to {max(counts)} are not balanced")

    # slice chains: scan_in to slice 0, slice to slice, slice 7 to scan_out
    for chain in range(SLICE_CHAINS):
        net = netlist.port_net.get(f"scan_in[{chain}]")
        for slice_index in range(SLICE_CHAINS + 1):
            reached = netlist.forward(net) if net else []
            if slice_index < SLICE_CHAINS:
                target = (f"u_slice_{slice_index}", f"scan_in[{chain}]")
            else:
                target = ("PIN", f"scan_out[{chain}]")
            if reached != [target]:
                problems.append(f"slice chain {chain} does not reach {target[0]} {target[1]} alone")
                break
            if slice_index < SLICE_CHAINS:
                net = netlist.pins[target[0]].get(f"scan_out[{chain}]")

    # scan_en: every SE behind a tree of buffers from the port
    enable_port = netlist.port_net.get("scan_en")
    if enable_port is None:
        fail("scan_en is not connected")
    enable_pins = set(netlist.forward(enable_port))
    for inst, master in netlist.masters.items():
        if (master.startswith("SDFH") or master.startswith("ICG")) and (inst, "SE") not in enable_pins:
            problems.append(f"{inst} SE is not on scan_en")
    tree, pending = [], [enable_port]
    while pending:
        net = pending.pop()
        tree.append(net)
        for inst, pin in netlist.loads[net]:
            if inst != "PIN" and pin == "A" and netlist.is_pass_through(inst):
                pending.append(netlist.pins[inst]["Y"])
    widest = max(tree, key=lambda net: len(netlist.loads[net]))
    if len(netlist.loads[widest]) > options.max_fanout:
        problems.append(f"scan_en net {widest} drives {len(netlist.loads[widest])} pins (at most {options.max_fanout})")
    notes.append(f"scan_en: {len(enable_pins)} pins through {len(tree)} nets, widest {len(netlist.loads[widest])}")

    if problems:
        fail("; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else ""))
    return notes


if __name__ == "__main__":
    run(check)
