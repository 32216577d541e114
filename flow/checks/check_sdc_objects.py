#!/usr/bin/env python3
"""Fail when a constraint names an object that the design does not have."""

import argparse
import re

from deflib import fail, run


def patterns(path):
    with open(path) as source:
        lines = [line.strip() for line in source]
    found = [re.compile(line) for line in lines if line and not line.startswith("#")]
    if not found:
        fail(f"{path}: no patterns")
    return found


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("--messages", required=True, help="patterns of the tools' messages on unmatched objects")
    parser.add_argument("--markers", required=True, help="patterns of a log line that shows the SDC was read")
    parser.add_argument("logs", nargs="+")
    options = parser.parse_args()
    messages = patterns(options.messages)
    markers = patterns(options.markers)
    problems = []
    for log in options.logs:
        read = False
        with open(log) as source:
            for number, line in enumerate(source, 1):
                if any(marker.search(line) for marker in markers):
                    read = True
                if any(message.search(line) for message in messages):
                    problems.append(f"{log}:{number}: {line.strip()}")
        if not read:
            problems.append(f"{log}: no sign that the constraints were read")
    if problems:
        fail(f"{len(problems)} problems\n    " + "\n    ".join(problems[:40]))
    return [f"{len(options.logs)} logs, every constraint matches"]


if __name__ == "__main__":
    run(check)
