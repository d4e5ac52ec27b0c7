#!/usr/bin/env python3
# ==============================================================================
# rebudget.py: partition port budgets from a flat timing run
# ==============================================================================
"""Partition port budgets from the flat timing reports."""

import argparse
import math
import re
import sys

INSTANCES = [f"u_partition_{index}" for index in range(6)]

# Port groups: name, direction, SDC port patterns, signoff name patterns
GROUPS = [
    ("fp_control", "input", "fp_valid fp_first", ["fp_valid", "fp_first"]),
    ("fp_last", "input", "fp_last", ["fp_last"]),
    ("fp_data", "input", "fp_value0[*] fp_value1[*] fp_mask[*] fp_chunk_id[*]",
     ["fp_value0*", "fp_value1*", "fp_mask*", "fp_chunk_id*"]),
    ("cfg_control", "input", "cfg_valid cfg_write cfg_clear", ["cfg_valid", "cfg_write", "cfg_clear"]),
    ("cfg_data", "input", "cfg_addr[*] cfg_wdata[*]", ["cfg_addr*", "cfg_wdata*"]),
    ("reset", "input", "rst_n", ["rst_n"]),
    ("scan", "input", "scan_in[*] scan_en test_mode", ["scan_in*", "scan_en", "test_mode"]),
    ("cfg", "output", "cfg_rdata[*] cfg_busy", ["cfg_rdata*", "cfg_busy"]),
    ("match", "output", "match_*", ["match_*"]),
    ("scan", "output", "scan_out[*]", ["scan_out*"]),
]

# The 1.10 GHz grade budgets match_valid apart from the match data. The
# valid bit feeds the top's capture clock-gate enables through the spine,
# while the data is captured beside each partition, and one budget for
# both left the partition's data outputs a window too narrow to repair hold
# at 0.909 ns.
GRADE_GROUPS = {
    "1050": GROUPS,
    "1100": [group for group in GROUPS if group[0] != "match"][:8] + [
        ("match_valid", "output", "match_valid", ["match_valid"]),
        ("match_data", "output", "match_hit[*] match_id[*]", ["match_hit*", "match_id*"]),
    ] + [group for group in GROUPS if group[0] == "scan" and group[1] == "output"],
}

# Inputs that the top ties to constants. Flat timing has no figure for them,
# so they keep the budget that the SDC holds.
OTHER_INPUTS = "instance_index[*]"

SETUP_MARGIN = 20.0
HOLD_MARGIN = 10.0
STEP = 5.0

SDC_BEGIN = "# BEGIN port budgets"
SDC_END = "# END port budgets"
TOML_BEGIN = "# BEGIN port budgets"
TOML_END = "# END port budgets"


SELECTED = {"grade": "1050"}


def groups():
    return GRADE_GROUPS[SELECTED["grade"]]


class RebudgetError(Exception):
    pass


def read_report(path, corner):
    """Return {(instance, group, direction): use} and the report's header."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise RebudgetError(f"{path}: {error.strerror}")
    if not lines or lines[-1] != "FLAT DONE":
        raise RebudgetError(f"{path}: the run did not end with FLAT DONE")
    header = {}
    uses = {}
    side = "max" if corner == "ss" else "min"
    pattern = re.compile(r"^instance (u_partition_\d+) budget_(\w+)_(input|output)_(max|min)_ps (\S+)$")
    for line in lines:
        for key in ("stage", "corner", "check", "parasitics"):
            if line.startswith(key + " ") and key not in header:
                header[key] = line.split(" ", 1)[1]
        if " budget_" not in line or not line.startswith("instance "):
            continue
        match = pattern.match(line)
        if not match:
            raise RebudgetError(f"{path}: unreadable line '{line}'")
        instance, group, direction, line_side, value = match.groups()
        if line_side != side:
            raise RebudgetError(f"{path}: {line_side} figure in a {corner} report: '{line}'")
        if value == "unconstrained":
            uses[(instance, group, direction)] = None
            continue
        try:
            uses[(instance, group, direction)] = float(value)
        except ValueError:
            raise RebudgetError(f"{path}: unreadable value in '{line}'")
    if header.get("corner") != corner:
        raise RebudgetError(f"{path}: corner '{header.get('corner')}', expected {corner}")
    if header.get("parasitics") != "extracted":
        raise RebudgetError(f"{path}: parasitics '{header.get('parasitics')}', expected extracted")
    for instance in INSTANCES:
        for group, direction, _, _ in groups():
            if (instance, group, direction) not in uses:
                raise RebudgetError(f"{path}: no {group} {direction} figure for {instance}")
    return uses, header


def outward(value, up):
    steps = value / STEP
    return STEP * (math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9))


def derive(ss_uses, ff_uses):
    """Return {(group, direction): dict} with the worst uses and the budgets."""
    budgets = {}
    for group, direction, _, _ in groups():
        key = (group, direction)
        late = [(ss_uses[(i, group, direction)], i) for i in INSTANCES if ss_uses[(i, group, direction)] is not None]
        early = [(ff_uses[(i, group, direction)], i) for i in INSTANCES if ff_uses[(i, group, direction)] is not None]
        if not late or not early:
            raise RebudgetError(f"{group} {direction}: no instance times this group at "
                                f"{'SS' if not late else 'FF'}, so no budget can be derived")
        worst_late, late_instance = max(late)
        worst_early, early_instance = min(early)
        budgets[key] = {
            "max": outward(worst_late + SETUP_MARGIN, True),
            "min": outward(worst_early - HOLD_MARGIN, False),
            "worst_max": worst_late,
            "worst_max_instance": late_instance,
            "worst_min": worst_early,
            "worst_min_instance": early_instance,
        }
    return budgets


def loosest(budgets, direction):
    """The '*' entry: no group's budget may be looser than it."""
    entries = [value for (group, kind), value in budgets.items() if kind == direction]
    return max(e["min"] for e in entries), min(e["max"] for e in entries)


def sdc_block(budgets, source):
    lines = [
        f"{SDC_BEGIN}: written by flow/rebudget.py from {source}.",
        "# Rerun the script to change them. Each entry: group, direction, ports,",
        "# minimum and maximum delay in ps from the mean clock arrival.",
        "set budget_groups {",
    ]
    for group, direction, ports, _ in groups():
        entry = budgets[(group, direction)]
        lines.append(f"    {{{group:<11} {direction:<6} {{{ports}}} {entry['min']:g} {entry['max']:g}}}")
    other = budgets[("other", "input")]
    lines.append(f"    {{{'other':<11} input  {{{OTHER_INPUTS}}} {other['min']:g} {other['max']:g}}}")
    lines.append("}")
    lines.append(SDC_END)
    return lines


def toml_block(budgets, source):
    lines = [
        f"{TOML_BEGIN}: written by flow/rebudget.py from {source}; the '*'",
        "# entry is the loosest of the groups, which each tighten it",
        "[[timing.port]]",
        'name      = ["*"]',
    ]
    in_low, in_high = loosest(budgets, "input")
    out_low, out_high = loosest(budgets, "output")
    lines.append(f"input_ns  = [{in_low / 1000:.3f}, {in_high / 1000:.3f}]")
    lines.append(f"output_ns = [{out_low / 1000:.3f}, {out_high / 1000:.3f}]")
    for group, direction, _, names in groups():
        entry = budgets[(group, direction)]
        quoted = ", ".join(f'"{name}"' for name in names)
        lines.append("")
        lines.append("[[timing.port]]")
        lines.append(f"name      = [{quoted}]")
        lines.append(f"{direction}_ns{' ' if direction == 'input' else ''} = [{entry['min'] / 1000:.3f}, {entry['max'] / 1000:.3f}]")
    lines.append(TOML_END)
    return lines


def old_budgets(sdc_lines):
    """The budgets between the SDC's markers, {(group, direction): (min, max)}."""
    found = {}
    inside = False
    for line in sdc_lines:
        if line.startswith(SDC_BEGIN):
            inside = True
            continue
        if line.startswith(SDC_END):
            break
        match = re.match(r"^\s*\{(\w+)\s+(input|output)\s+\{[^}]*\}\s+(-?[\d.]+)\s+(-?[\d.]+)\}\s*$", line)
        if inside and match:
            found[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
    return found


def replace_block(lines, begin, end, block, path):
    starts = [n for n, line in enumerate(lines) if line.startswith(begin)]
    ends = [n for n, line in enumerate(lines) if line.startswith(end)]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise RebudgetError(f"{path}: expected one '{begin}' ... '{end}' block")
    return lines[:starts[0]] + block + lines[ends[0] + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ss_report")
    parser.add_argument("ff_report")
    parser.add_argument("--sdc", default="constraints/rse_partition.shared.sdc")
    parser.add_argument("--toml", default="signoff/rse_partition.toml")
    parser.add_argument("--source", default=None, help="run named in the written files")
    parser.add_argument("--check", action="store_true", help="compare only, write nothing")
    parser.add_argument("--grade", choices=sorted(GRADE_GROUPS), default="1050", help="speed grade's port groups")
    arguments = parser.parse_args()
    SELECTED["grade"] = arguments.grade

    try:
        ss_uses, ss_header = read_report(arguments.ss_report, "ss")
        ff_uses, ff_header = read_report(arguments.ff_report, "ff")
        if ss_header.get("stage") != ff_header.get("stage"):
            raise RebudgetError("the SS and FF reports are of different stages")
        budgets = derive(ss_uses, ff_uses)
        source = arguments.source or f"flat timing of stage {ss_header.get('stage')}"

        texts = {}
        for path in (arguments.sdc, arguments.toml):
            try:
                with open(path) as stream:
                    texts[path] = stream.read().splitlines()
            except OSError as error:
                raise RebudgetError(f"{path}: {error.strerror}")
        old = old_budgets(texts[arguments.sdc])
        if ("other", "input") not in old:
            raise RebudgetError(f"{arguments.sdc}: no budget for the tied inputs ({OTHER_INPUTS})")
        low, high = old[("other", "input")]
        budgets[("other", "input")] = {"min": low, "max": high}
        new_sdc = replace_block(texts[arguments.sdc], SDC_BEGIN, SDC_END, sdc_block(budgets, source), arguments.sdc)
        new_toml = replace_block(texts[arguments.toml], TOML_BEGIN, TOML_END, toml_block(budgets, source), arguments.toml)
    except RebudgetError as error:
        print(f"REBUDGET FAIL {error}")
        return 1

    print(f"{'group':<11} {'dir':<6} {'old min':>8} {'new min':>8} {'worst FF':>9} {'at':<14} "
          f"{'old max':>8} {'new max':>8} {'worst SS':>9} {'at':<14}")
    for group, direction, _, _ in groups():
        entry = budgets[(group, direction)]
        old_min, old_max = old.get((group, direction), (float("nan"), float("nan")))
        print(f"{group:<11} {direction:<6} {old_min:>8.0f} {entry['min']:>8.0f} {entry['worst_min']:>9.1f} "
              f"{entry['worst_min_instance']:<14} {old_max:>8.0f} {entry['max']:>8.0f} "
              f"{entry['worst_max']:>9.1f} {entry['worst_max_instance']:<14}")

    changed = [path for path, new in ((arguments.sdc, new_sdc), (arguments.toml, new_toml)) if texts[path] != new]
    if arguments.check:
        if changed:
            print(f"REBUDGET FAIL {', '.join(changed)} differ from the reports")
            return 1
        print("REBUDGET SAME")
        return 0
    for path, new in ((arguments.sdc, new_sdc), (arguments.toml, new_toml)):
        with open(path, "w") as stream:
            stream.write("\n".join(new) + "\n")
    print("REBUDGET DONE " + (", ".join(changed) if changed else "no change"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
