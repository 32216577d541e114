#!/usr/bin/env python3
"""Fail on any finding of check_setup at the top, apart from its asynchronous inputs and forwarded clocks."""

import argparse
import re

from deflib import fail, run

# The resets are bounded by set_max_delay alone, and a forwarded clock leaves on its own
# generated clock. check_setup lists both as ports without a delay, and the clock port as
# an unconstrained endpoint, which is what they must be.
ACCEPTED_HEADINGS = (
    re.compile(r"There (?:is|are) \d+ input ports? missing set_input_delay"),
    re.compile(r"There (?:is|are) \d+ output ports? missing set_output_delay"),
    re.compile(r"There (?:is|are) \d+ unconstrained endpoints?"),
)


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="output of check_setup -verbose, closed by 'end of report'")
    parser.add_argument("--asynchronous-inputs", nargs="*", default=[])
    parser.add_argument("--forwarded-clocks", nargs="*", default=[])
    options = parser.parse_args()
    with open(options.report) as source:
        lines = [line.rstrip() for line in source]
    if "end of report" not in lines:
        fail(f"{options.report}: cut short, no 'end of report'")
    lines = lines[:lines.index("end of report")]
    allowed = {
        0: set(options.asynchronous_inputs),
        1: set(options.forwarded_clocks),
        2: set(options.forwarded_clocks),
    }
    findings = []
    heading = None
    accepted = []
    for line in lines:
        if not line.strip():
            continue
        if line.startswith("Warning") or line.startswith("Error"):
            heading = next((index for index, pattern in enumerate(ACCEPTED_HEADINGS) if pattern.search(line)), None)
            if heading is None:
                findings.append(line)
            continue
        name = line.strip()
        if heading is not None and name in allowed[heading]:
            accepted.append(name)
        else:
            findings.append(line)
    if findings:
        fail(f"{options.report}: {len(findings)} lines of findings\n    " + "\n    ".join(findings[:40]))
    return [f"check_setup is clean but for {', '.join(sorted(set(accepted))) or 'nothing'}"]


if __name__ == "__main__":
    run(check)
