#!/usr/bin/env python3
"""Stage stamp: rewrite KEY only when the content of the stage's inputs changes."""

import hashlib
import json
import os
import sys


def main():
    key, *items = sys.argv[1:]
    digest = hashlib.sha256()

    # Expand the RTL file list of a design description
    inputs = []
    for item in items:
        if item.startswith("design="):
            path = item.split("=", 1)[1]
            root = os.path.dirname(path) or "."
            design = json.load(open(path))
            inputs.append(path)
            inputs += [os.path.join(root, name) for name in design["files"]]
        else:
            inputs.append(item)

    # Hash names, values and file contents
    for item in inputs:
        digest.update(item.encode() + b"\0")
        if "=" not in item:
            with open(item, "rb") as handle:
                digest.update(handle.read())
    text = digest.hexdigest() + "\n"

    # Keep the old file, and its date, when nothing changed
    if os.path.exists(key) and open(key).read() == text:
        return
    with open(key, "w") as handle:
        handle.write(text)
    print(f"stamp: {os.path.basename(key)} changed")


if __name__ == "__main__":
    main()
