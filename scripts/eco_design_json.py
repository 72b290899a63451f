#!/usr/bin/env python3
"""Writes the merge-rule revision's design description with its file paths
taken from the patched copy, so that sign-off runs from the project's root on
the copy's RTL, bench, model and specification.

Usage: eco_design_json.py SRC_DIR OUT_JSON
"""
import glob
import json
import os
import sys

PATH_LISTS = [("files",), ("inc",), ("bench", "files"), ("bench", "inc"), ("bench", "data"), ("flow", "sdc")]
PATHS = [("spec",), ("model",), ("flow", "config")]


def lookup(design, keys):
    node = design
    for key in keys[:-1]:
        node = node.get(key)
        if not isinstance(node, dict):
            return None, None
    return node, keys[-1]


def moved(src, path):
    new = os.path.join(src, path)
    if not glob.glob(new):
        sys.exit(f"eco_design_json.py: {path} matches nothing under {src}")
    return new


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    src, out = sys.argv[1], sys.argv[2]
    with open(os.path.join(src, "design.json")) as file:
        design = json.load(file)

    for keys in PATH_LISTS:
        node, key = lookup(design, keys)
        if node is not None and key in node:
            node[key] = [moved(src, path) for path in node[key]]
    for keys in PATHS:
        node, key = lookup(design, keys)
        if node is not None and node.get(key):
            node[key] = moved(src, node[key])

    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
