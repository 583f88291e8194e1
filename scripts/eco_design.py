#!/usr/bin/env python3
"""Writes designs/fpi_top_eco.json, the ECO revision's design description of the
top, from design.json: every RTL and testbench file is taken from the patched
copies that make builds under build/eco (eco-rtl, eco-tb). Run from the
project's root; the output is committed with this script."""
import json
import sys

PATCHED = {"rtl/": "build/eco/rtl/", "tb/fpi_tb": "build/eco/tb/fpi_tb"}


def patched(path):
    for prefix, target in PATCHED.items():
        if path.startswith(prefix):
            return target + path[len(prefix):]
    return path


def main():
    with open("design.json") as handle:
        design = json.load(handle)
    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    unchanged = [path for path in design["files"] if path.startswith("rtl/")]
    if unchanged:
        sys.exit(f"eco_design: RTL left on the base revision: {unchanged}")
    design["flow"]["config"] = "flow/eco/fpi_top/setup.tcl"
    with open("designs/fpi_top_eco.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
