#!/usr/bin/env python3
"""Four-state reset check of the top level: port hookup before the run, verdict after it."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

from deflib import fail, run, run_setup

# Control outputs that must be known from the core reset release on. Data
# buses and the scan outputs are left out, since they may hold X while their
# qualifier is low.
JUDGED = ["*_valid", "*_ready", "*_sop", "*_eop", "*_error", "*_credit", "*_link",
          "*_sop_segment", "*_eop_byte", "axi_*ready", "axi_bvalid", "axi_rvalid", "axi_bresp",
          "axi_rresp", "axi_aclk"]
LINKS = ["*_link"]
DRIVEN_BY_BENCH = {"clk_core", "clk_tod", "rst_core_n", "rst_axi_n", "rst_tod_n"}

# Sinks are always ready, so the outputs behind them are never held back.
READY_INPUTS = ["pkt_out*_ready", "axi_bready", "axi_rready"]

MODELS = ["rtl/models/fakeregfile_64x64.sv", "tb/models/icg_model.sv"]
BENCH = "tests/xcheck/reset_xcheck_tb.sv"

LINE = re.compile(r"^(output|link) (\S+) (.*): (ok|FAIL)$", re.M)
SUMMARY = re.compile(r"^reset xcheck: (\d+) of (\d+) outputs known, (\d+) of (\d+) links low in reset "
                     r"and up after it, over (\d+) cycles$", re.M)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def top_ports(design):
    """Ports of the top module as (direction, width, name), from the RTL source."""
    top = design["top"]
    for path in design["files"]:
        text = re.sub(r"//.*", "", Path(path).read_text())
        header = re.search(rf"^\s*module\s+{top}\s*\((.*?)\);", text, re.M | re.S)
        if header:
            ports = re.findall(r"(input|output|inout)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", header.group(1))
            if not ports:
                fail(f"{path}: no ports in module {top}")
            return [(direction, width or "", name) for direction, width, name in ports]
    fail(f"module {top} is in none of the design's files")


def judged_outputs(ports):
    outputs = [name for direction, _, name in ports if direction == "output"]
    judged = [name for name in outputs if matches(name, JUDGED)]
    return judged, [name for name in outputs if name not in judged]


def write_hookup(ports, out):
    declarations = []
    connections = []
    for direction, width, name in ports:
        sized = f"{width} {name}" if width else name
        if name in DRIVEN_BY_BENCH:
            pass
        elif direction == "input":
            value = "'1" if matches(name, READY_INPUTS) else "'0"
            declarations.append(f"logic {sized} = {value};")
        else:
            declarations.append(f"wire {sized};")
        connections.append(f"  .{name}({name})")
    (out / "xcheck_dut.svh").write_text("\n".join(declarations) + "\n\narouca_int dut (\n" + ",\n".join(connections) + "\n);\n")


def write_output_table(judged, out):
    links = [name for name in judged if matches(name, LINKS)]
    quoted = ", ".join(f'"{name}"' for name in judged)
    quoted_links = ", ".join(f'"{name}"' for name in links)
    lines = [
        f"localparam int OUTPUT_COUNT = {len(judged)};",
        f"localparam string OUTPUT_NAMES [OUTPUT_COUNT] = '{{{quoted}}};",
        f"localparam int LINK_COUNT = {len(links)};",
        f"localparam string LINK_NAMES [LINK_COUNT] = '{{{quoted_links}}};",
        "",
        "wire output_unknown [OUTPUT_COUNT];",
        "wire link_value [LINK_COUNT];",
    ]
    lines += [f"assign output_unknown[{index}] = $isunknown({name});" for index, name in enumerate(judged)]
    lines += [f"assign link_value[{index}] = {name};" for index, name in enumerate(links)]
    (out / "xcheck_outputs.svh").write_text("\n".join(lines) + "\n")
    return links


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())

    # File swaps for a trial against a changed copy of one RTL file
    files = list(design["files"])
    for swap in args.replace:
        original, _, copy = swap.partition("=")
        if original not in files or not Path(copy).is_file():
            fail(f"--replace {swap}: {original} is not a design file or {copy} does not exist")
        files[files.index(original)] = copy
        print(f"  {original} replaced by {copy}")
    design["files"] = files

    ports = top_ports(design)
    judged, unjudged = judged_outputs(ports)
    write_hookup(ports, out)
    links = write_output_table(judged, out)
    sources = [str(Path(path).resolve()) for path in files + MODELS + [BENCH]]
    (out / "files.f").write_text(f"+incdir+{out.resolve()}\n" + "\n".join(sources) + "\n")
    return [f"{len(judged)} outputs judged, {len(links)} of them links: {' '.join(judged)}",
            f"{len(unjudged)} outputs not judged: {' '.join(unjudged)}"]


def judge(args):
    design = json.loads(Path(args.design).read_text())
    judged, _ = judged_outputs(top_ports(design))
    links = [name for name in judged if matches(name, LINKS)]
    log = Path(args.log)
    if not log.is_file():
        fail(f"{log}: no simulation log")
    text = log.read_text()
    summary = SUMMARY.search(text)
    if not summary:
        fail(f"{log}: no summary line, the simulation did not finish")

    results = {(kind, name): (detail, verdict) for kind, name, detail, verdict in LINE.findall(text)}
    expected = [("output", name) for name in judged] + [("link", name) for name in links]
    missing = [f"{kind} {name}" for kind, name in expected if (kind, name) not in results]
    if missing:
        fail(f"{log}: no result for {', '.join(missing)}")
    failed = [f"{kind} {name} ({results[kind, name][0]})" for kind, name in expected if results[kind, name][1] != "ok"]

    known, outputs, low_and_up, link_count, cycles = map(int, summary.groups())
    if outputs != len(judged) or link_count != len(links):
        fail(f"the bench judged {outputs} outputs and {link_count} links, the top has {len(judged)} and {len(links)}")
    if failed or known != outputs or low_and_up != link_count:
        for line in failed:
            print(f"  {line}")
        fail(f"{len(failed)} results failed, {summary.group(0)}")
    if cycles < args.min_cycles:
        fail(f"only {cycles} cycles judged, at least {args.min_cycles} needed")
    return [summary.group(0)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    steps = parser.add_subparsers(dest="step", required=True)
    before = steps.add_parser("prepare")
    before.add_argument("--out", required=True)
    before.add_argument("--replace", action="append", default=[], metavar="ORIGINAL=COPY",
                        help="simulate COPY in place of the design file ORIGINAL")
    after = steps.add_parser("judge")
    after.add_argument("--log", required=True)
    after.add_argument("--min-cycles", type=int, default=200)
    args = parser.parse_args()
    if args.step == "judge":
        run(lambda: judge(args))
        return 0

    return run_setup(prepare, args)


if __name__ == "__main__":
    sys.exit(main())
