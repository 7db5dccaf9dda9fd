#!/usr/bin/env python3
"""Writes the design description of a patched copy: every rtl/ and tb/ path of DESIGN moves under COPY."""

import json
import sys


def moved(path, copy):
    if path.startswith(("rtl/", "tb/")):
        return f"{copy}/{path}"
    return path


def main():
    design_path, copy = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(design_path))

    design["files"] = [moved(path, copy) for path in design["files"]]
    design["inc"] = [moved(path, copy) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, copy) for path in bench["files"]]
    bench["inc"] = [moved(path, copy) for path in bench["inc"]]
    for macro in design["macros"]:
        macro["model"] = moved(macro["model"], copy)

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
