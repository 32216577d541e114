#!/usr/bin/env python3
"""Fail on any finding of check_setup: unconstrained endpoints, unclocked registers, loops."""

import argparse

from deflib import fail, run


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="output of check_setup -verbose, closed by 'end of report'")
    options = parser.parse_args()
    with open(options.report) as source:
        lines = [line.rstrip() for line in source]
    if "end of report" not in lines:
        fail(f"{options.report}: cut short, no 'end of report'")
    findings = [line for line in lines[:lines.index("end of report")] if line.strip()]
    if findings:
        fail(f"{options.report}: {len(findings)} lines of findings\n    " + "\n    ".join(findings[:40]))
    return ["check_setup is clean"]


if __name__ == "__main__":
    run(check)
