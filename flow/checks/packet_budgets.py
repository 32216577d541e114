#!/usr/bin/env python3
"""Fail unless every packet port of the top carries the given -max delay against its clock."""

import argparse
import re
from collections import Counter

from deflib import fail, run

PACKET_PORT = re.compile(r"pkt_(in|out)(\d+)_(.+)")
DELAY_COMMAND = re.compile(r"set_(input|output)_delay\s+(-?\d+(?:\.\d*)?)\s+(.*)$")
OPTION = re.compile(
    r"\s*(?:-clock \[get_clocks \{(?P<clock>[^{}]+)\}\]"
    r"|-reference_pin \[get_pins \{(?P<pin>[^{}]+)\}\]"
    r"|(?P<flag>-(?:clock_fall|rise|fall|min|max|add_delay|network_latency_included|source_latency_included))(?=\s))"
)
PORT_OBJECT = re.compile(r"\[get_ports \{([^{}]+)\}\]")


def read_ports(path):
    """Ports by name with their direction, from 'input NAME' and 'output NAME' lines."""
    ports = {}
    with open(path) as source:
        lines = [line.split() for line in source if line.strip()]
    if not lines or lines[-1] != ["end"]:
        fail(f"{path}: cut short, no 'end'")
    for number, words in enumerate(lines[:-1], 1):
        if len(words) != 2 or words[0] not in ("input", "output"):
            fail(f"{path}: line {number} unread: {' '.join(words)}")
        ports[words[1]] = words[0]
    return ports


def commands(path):
    """The file's commands, continuation lines joined."""
    joined = []
    pending = ""
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            joined.append(pending + line)
            pending = ""
    if pending:
        fail(f"{path}: ends inside a continued command")
    return joined


def parse_delay(text):
    """One set_input_delay or set_output_delay line, as written by the timer."""
    match = DELAY_COMMAND.match(text)
    if not match:
        return None
    kind, value, rest = match.groups()
    clock = pin = None
    flags = set()
    while True:
        option = OPTION.match(rest)
        if not option or not option.group(0).strip():
            break
        clock = option.group("clock") or clock
        pin = option.group("pin") or pin
        if option.group("flag"):
            flags.add(option.group("flag"))
        rest = rest[option.end():]
    rest = rest.strip()
    if rest.startswith("[list ") and rest.endswith("]"):
        rest = rest[len("[list "):-1]
    names = [name for group in PORT_OBJECT.findall(rest) for name in group.split()]
    if not names or PORT_OBJECT.sub("", rest).strip():
        return None
    edges = {"rise", "fall"} & {flag[1:] for flag in flags} or {"rise", "fall"}
    limits = {"min", "max"} & {flag[1:] for flag in flags} or {"min", "max"}
    return {
        "kind": kind,
        "value": float(value),
        "clock": clock + (" fall" if "-clock_fall" in flags else "") if clock else None,
        "reference": pin,
        "edges": edges,
        "limits": limits,
        "ports": names,
    }


def read_delays(path):
    """Maximum delays by (kind, port, edge) as (clock, value) lists."""
    delays = {}
    count = 0
    for number, text in enumerate(commands(path), 1):
        if not text.startswith(("set_input_delay", "set_output_delay")):
            continue
        delay = parse_delay(text)
        if delay is None:
            fail(f"{path}: command {number} unread: {text[:200]}")
        count += 1
        if "max" not in delay["limits"]:
            continue
        for port in delay["ports"]:
            for edge in delay["edges"]:
                delays.setdefault((delay["kind"], port, edge), []).append((delay["clock"], delay["value"]))
    if not count:
        fail(f"{path}: no set_input_delay or set_output_delay")
    return delays


def packet_ports(ports, links):
    """The packet ports, every link with the same names."""
    by_link = {}
    for name, direction in ports.items():
        match = PACKET_PORT.fullmatch(name)
        if match:
            side, link, rest = match.groups()
            by_link.setdefault(int(link), set()).add((side, rest, direction))
    if sorted(by_link) != list(range(links)):
        fail(f"packet ports of links {sorted(by_link)}, expected 0 to {links - 1}")
    first = by_link[0]
    for link, names in by_link.items():
        if names != first:
            fail(f"link {link} has other packet ports than link 0: {sorted(names ^ first)[:5]}")
    return {name: direction for name, direction in ports.items() if PACKET_PORT.fullmatch(name)}


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="constraints as written back by the timer (write_sdc)")
    parser.add_argument("ports", help="the netlist's ports, 'input NAME' or 'output NAME' a line, then 'end'")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--max-delay-ps", type=float, required=True)
    parser.add_argument("--links", type=int, required=True)
    options = parser.parse_args()

    ports = packet_ports(read_ports(options.ports), options.links)
    delays = read_delays(options.sdc)

    findings = Counter()
    examples = {}
    for name, direction in sorted(ports.items()):
        port_findings = set()
        for edge in ("rise", "fall"):
            found = delays.get((direction, name, edge), [])
            if not found:
                port_findings.add(f"no -max {direction} delay")
            elif len(found) > 1:
                port_findings.add(f"{len(found)} -max {direction} delays")
            elif found[0][0] != options.clock:
                port_findings.add(f"-max {direction} delay against {found[0][0]}")
            elif abs(found[0][1] - options.max_delay_ps) > 0.005:
                port_findings.add(f"-max {direction} delay {found[0][1]:g} ps")
        for finding in port_findings:
            findings[finding] += 1
            examples.setdefault(finding, name)
    inputs = sum(direction == "input" for direction in ports.values())
    if findings:
        lines = [f"{count} port{'s' if count != 1 else ''} with {finding} (as {examples[finding]})" for finding, count in findings.most_common()]
        fail(f"{options.sdc}: packet ports off {options.max_delay_ps:g} ps on {options.clock}\n    " + "\n    ".join(lines))
    return [f"{len(ports)} packet ports of {options.links} links ({inputs} inputs, {len(ports) - inputs} outputs) "
            f"at -max {options.max_delay_ps:g} ps on {options.clock}"]


if __name__ == "__main__":
    run(check)
