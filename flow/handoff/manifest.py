#!/usr/bin/env python3
"""Manifest of one revision's hand-off folder: every file with its size and digest."""

import argparse
import subprocess
import sys
from pathlib import Path

from touched import file_digest

# The kit's extraction rules hold one corner, so one SPEF serves every timing corner.
PARASITICS_NOTE = ("Each level has one SPEF: the kit's extraction rules (rcx_patterns.rules) hold a single "
                   "corner, so the same parasitics serve SS, TT and FF.")


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=RUN:DATABASE")
    parser.add_argument("files", nargs="+", help="the files that the folder must hold")
    options = parser.parse_args()

    folder = Path(options.folder)
    manifest = folder / "manifest.txt"
    missing = [name for name in options.files if not Path(name).is_file()]
    empty = [name for name in options.files if Path(name).is_file() and Path(name).stat().st_size == 0]
    if missing or empty:
        for name in missing:
            print(f"manifest: {name} is missing")
        for name in empty:
            print(f"manifest: {name} is empty")
        manifest.unlink(missing_ok=True)
        sys.exit(1)

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    lines = [f"Arouca-INT hand-off, {options.revision} revision", ""]
    lines.append(f"commit {commit}, working tree {'with uncommitted changes' if changed else 'clean'}")
    for entry in options.run:
        level, _, rest = entry.partition("=")
        run, _, database = rest.partition(":")
        lines.append(f"{level}: run {run}, database {database}")
    lines += ["", PARASITICS_NOTE, ""]

    rows = [("file", "bytes", "sha256")]
    for path in sorted(path for path in folder.rglob("*") if path.is_file() and path != manifest):
        rows.append((str(path.relative_to(folder)), str(path.stat().st_size), file_digest(path)))
    widths = [max(len(row[column]) for row in rows) for column in range(2)]
    for name, size, digest in rows:
        lines.append(f"{name.ljust(widths[0])}  {size.rjust(widths[1])}  {digest}")
    manifest.write_text("\n".join(lines) + "\n")
    print(f"wrote {manifest}: {len(rows) - 1} files")


if __name__ == "__main__":
    main()
