#!/usr/bin/env python3
"""Design description of a release's patched copy."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the release's patched copy of the sources")
    parser.add_argument("--root", required=True, help="the project's root, from which sign-off reads paths")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Name the copy from the root where it lies below it, as a build folder linked into the checkout does
    source = os.path.abspath(args.source)
    root = os.path.abspath(args.root)
    prefix = os.path.relpath(source, root) if source.startswith(root + os.sep) else source

    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)

    # Point the RTL, the bench and the model at the copy
    def moved(path):
        moved_path = os.path.join(prefix, path)
        if not os.path.exists(os.path.join(root, moved_path)):
            sys.exit(f"release-design: FAIL, {moved_path} does not exist")
        return moved_path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])

    # The bench reads its case files from the root, so they stay where the checkout has them
    text = json.dumps(design, indent=2) + "\n"
    if not os.path.exists(args.output) or open(args.output).read() != text:
        with open(args.output, "w") as handle:
            handle.write(text)
    print(f"release-design: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files from {prefix}")


if __name__ == "__main__":
    main()
