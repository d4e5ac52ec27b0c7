#!/usr/bin/env python3
"""Verdict of the spread-current drop run (make ir-spread).

Reads the report that sign-off's ir check wrote on the copy of the routed top
whose partition abstract has its supply straps in pieces, writes its drop
items to a text report and fails unless every item passed. A missing report,
a missing ir check or an item without a figure fails too.

Usage: verdict.py REPORT.json OUT.txt
"""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    try:
        with open(source) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"ir-spread: no readable report: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        sys.exit(f"ir-spread: {source} has no ir check")
    items = check.get("items") or []
    rails = [item for item in items if str(item.get("name", "")).startswith("drop/")]
    if len(rails) != 2:
        sys.exit(f"ir-spread: expected drop items for VDD and VSS, found {len(rails)}")
    lines = [f"Static drop with the partitions' current spread along their supply straps ({source})"]
    failed = 0
    for item in rails:
        text = str(item.get("text", ""))
        status = item.get("status")
        if "%" not in text:
            sys.exit(f"ir-spread: {item.get('name')} has no figure: {text!r}")
        if status != "pass":
            failed += 1
        lines.append(f"{item['name']:10s} {status:5s} {text}")
    lines.append(f"ir-spread: {'pass' if failed == 0 else 'fail'}")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
