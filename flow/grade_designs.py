#!/usr/bin/env python3
# ==============================================================================
# grade_designs.py: design files of the grades and of the ECO'd top
# ==============================================================================
"""Write designs/<level>_1100.json and designs/kohuhu_rse_eco*.json from the
1.05 GHz grade's design files.

The grade's files differ only in the core clock's period. The ECO'd top's
files name the patched copy of the sources that make builds for each grade
(build/eco/src, build/eco_1100/src) as their RTL and model. JSON holds no
comment, so this script is named as their generator in the README, and
--check compares the committed files with what it would write.
"""

import argparse
import json
import sys

PERIOD_NS = 0.909
# Target: (source, grade period or None, patched copy or None)
TARGETS = {
    "designs/kohuhu_rse_1100.json": ("design.json", PERIOD_NS, None),
    "designs/rse_partition_1100.json": ("designs/rse_partition.json", PERIOD_NS, None),
    "designs/kohuhu_rse_eco.json": ("design.json", None, "build/eco/src"),
    "designs/kohuhu_rse_eco_1100.json": ("design.json", PERIOD_NS, "build/eco_1100/src"),
}


def grade_text(source, period, copy):
    with open(source) as stream:
        design = json.load(stream)
    if period is not None:
        clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
        if len(clocks) != 1:
            raise SystemExit(f"grade_designs: {source} has {len(clocks)} clocks on port clk, expected 1")
        clocks[0]["period_ns"] = period
        clocks[0]["target_ns"] = period
    if copy is not None:
        if not all(file.startswith("rtl/") for file in design["files"]):
            raise SystemExit(f"grade_designs: {source} has RTL outside rtl/")
        design["files"] = [f"{copy}/{file}" for file in design["files"]]
        design["model"] = f"{copy}/{design['model']}"
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare only, write nothing")
    arguments = parser.parse_args()
    stale = []
    for target, (source, period, copy) in TARGETS.items():
        text = grade_text(source, period, copy)
        if arguments.check:
            try:
                with open(target) as stream:
                    if stream.read() != text:
                        stale.append(target)
            except OSError:
                stale.append(target)
        else:
            with open(target, "w") as stream:
                stream.write(text)
    if stale:
        print(f"GRADE DESIGNS FAIL {', '.join(stale)} differ from their sources")
        return 1
    print("GRADE DESIGNS SAME" if arguments.check else "GRADE DESIGNS WRITTEN")
    return 0


if __name__ == "__main__":
    sys.exit(main())
