#!/usr/bin/env python3
# ==============================================================================
# grade_designs.py: design files of the 1.10 GHz grade
# ==============================================================================
"""Write designs/<level>_1100.json from the 1.05 GHz grade's design files.

The grade's files differ only in the core clock's period. JSON holds no
comment, so this script is named as their generator in the README, and
--check compares the committed files with what it would write.
"""

import argparse
import json
import sys

PERIOD_NS = 0.909
# Target: source
TARGETS = {
    "designs/kohuhu_rse_1100.json": "design.json",
    "designs/rse_partition_1100.json": "designs/rse_partition.json",
}


def grade_text(source, period):
    with open(source) as stream:
        design = json.load(stream)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        raise SystemExit(f"grade_designs: {source} has {len(clocks)} clocks on port clk, expected 1")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare only, write nothing")
    arguments = parser.parse_args()
    stale = []
    for target, source in TARGETS.items():
        text = grade_text(source, PERIOD_NS)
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
