#!/usr/bin/env python3
"""Write a stage's input signature, touching the file only when it changes."""

import argparse
import hashlib
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signature")
    parser.add_argument("--files", nargs="*", default=[], help="inputs whose contents count")
    parser.add_argument("--env", nargs="*", default=[], help="settings read from the environment")
    parser.add_argument("--set", nargs="*", default=[], metavar="NAME=VALUE", help="settings given by make")
    options = parser.parse_args()

    # Paths are kept as given and sorted, so the same inputs in another
    # checkout or in another order give the same signature.
    lines = []
    for path in sorted(set(options.files)):
        if not os.path.isfile(path):
            sys.exit(f"stamp: {path} is missing")
        lines.append(f"file {path} {file_digest(path)}")
    for name in sorted(set(options.env)):
        value = " ".join(os.environ.get(name, "").split())
        lines.append(f"env {name}={value}")
    for setting in sorted(set(options.set)):
        name, _, value = setting.partition("=")
        lines.append(f"set {name}={' '.join(value.split())}")
    body = "\n".join(lines) + "\n"
    text = f"signature {hashlib.sha256(body.encode()).hexdigest()}\n{body}"

    try:
        with open(options.signature) as previous:
            if previous.read() == text:
                return
    except FileNotFoundError:
        pass

    os.makedirs(os.path.dirname(options.signature) or ".", exist_ok=True)
    temporary = options.signature + ".new"
    with open(temporary, "w") as output:
        output.write(text)
    os.replace(temporary, options.signature)
    print(f"stamp: {os.path.basename(options.signature)} changed")


if __name__ == "__main__":
    main()
