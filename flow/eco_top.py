#!/usr/bin/env python3
"""Final stage of the top's ECO revision.

The top's own layout stays as the base revision built it. flow/eco_top.tcl
writes its database from the base top's DEF on the ECO slice's abstract, and
this script merges its GDS again from the base revision's merge script with the
ECO revision's slice (GDS and abstract) in place of the base one. Run from the
project's root, after flow/eco_top.tcl."""
import os
import re
import subprocess
import sys

BASE = "build/fpi_top"
ECO = "build/eco/fpi_top"
ROOT = os.getcwd()


def main():
    os.makedirs(os.path.join(ECO, "logs"), exist_ok=True)
    for name in ("6_final.odb", "6_final.def", "6_final.v", "1_synth.v"):
        if not os.path.isfile(os.path.join(ECO, name)):
            sys.exit(f"eco_top: {ECO}/{name} is missing; flow/eco_top.tcl writes it")
    with open(os.path.join(BASE, "logs", "final_gds.sh")) as handle:
        script = handle.read()
    # The base script names its files from the checkout that built it.
    match = re.search(r"-r (\S+)/flow/gds\.py", script)
    if not match:
        sys.exit("eco_top: the base merge script names no flow/gds.py")
    script = script.replace(match.group(1) + "/", ROOT + "/")
    swaps = [
        (f"{ROOT}/build/fpi_slice/6_final.gds", f"{ROOT}/build/eco/fpi_slice/6_final.gds"),
        (f"{ROOT}/build/fpi_slice/abstract/fpi_slice.lef", f"{ROOT}/build/eco/fpi_slice/abstract/fpi_slice.lef"),
        (f"out_file='{ROOT}/{BASE}/6_final.gds'", f"out_file='{ROOT}/{ECO}/6_final.gds'"),
    ]
    for old, new in swaps:
        if script.count(old) != 1:
            sys.exit(f"eco_top: the base merge script names {old} {script.count(old)} times, not once")
        script = script.replace(old, new)
    for path in ("build/eco/fpi_slice/6_final.gds", "build/eco/fpi_slice/abstract/fpi_slice.lef"):
        if not os.path.isfile(path):
            sys.exit(f"eco_top: {path} is missing")
    merge = os.path.join(ECO, "logs", "final_gds.sh")
    with open(merge, "w") as handle:
        handle.write(script)
    subprocess.run(["sh", merge], check=True)
    if not os.path.getsize(os.path.join(ECO, "6_final.gds")):
        sys.exit("eco_top: the merged GDS is empty")


if __name__ == "__main__":
    main()
