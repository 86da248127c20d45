#!/usr/bin/env python3
"""Point the RTL and bench files of a design description into a copy of the sources."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description to read")
    parser.add_argument("output", help="design description to write")
    parser.add_argument("--copy", required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("--folders", nargs="+", required=True, help="top folders that the copy holds, such as rtl tb")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    folders = [folder.rstrip("/") + "/" for folder in args.folders]

    def moved(path):
        if any(path.startswith(folder) for folder in folders):
            path = os.path.join(args.copy, path)
            if not os.path.exists(path):
                sys.exit(f"design_copy: {path} is not in the copy")
        return path

    # Data folders and the documents stay in the project
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
