#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_changes.py    Changes between two releases' hand-off views
# ----------------------------------------------------------------------------
"""Compares the LEF abstract and the SS and FF timing models of two view
folders and prints the changes as reStructuredText tables for the
integration notes.

    python3 scripts/view_changes.py --old views --new views/release1.1

Fails (exit 1) on a missing file, a line that it cannot parse, or two
models whose ports or arcs differ in structure.
"""
import argparse
import re
import sys
from pathlib import Path

CORNERS = (("SS", "walleye_teq_ss.lib"), ("FF", "walleye_teq_ff.lib"))
LEF_NAME = "walleye_teq.lef"
CAP_LISTED = 0.5
GROUPS = (("clk_", "clock inputs"), ("rst_", "resets"), ("smp_", "sample port"), ("dec_", "decision port"),
          ("reg_", "register port"), ("scan_", "scan ports"), ("test_", "test mode"))


def fail(message):
    print(f"view_changes: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def lines_of(path):
    try:
        return Path(path).read_text(encoding="utf-8").splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ============================================================================
# Liberty
# ============================================================================

GROUP_OPEN = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')


def parse_liberty(path):
    """Nested groups as (kind, name, attributes, children)."""
    root = ("file", str(path), {}, [])
    stack = [root]
    in_comment = False
    for number, raw in enumerate(lines_of(path), 1):
        line = raw.strip()
        if in_comment:
            if "*/" in line:
                in_comment = False
                line = line.split("*/", 1)[1].strip()
            else:
                continue
        if line.startswith("/*"):
            if "*/" not in line:
                in_comment = True
            continue
        if not line:
            continue
        match = GROUP_OPEN.match(line)
        if match:
            group = (match.group(1), match.group(2), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            continue
        if line == "}":
            if len(stack) == 1:
                fail(f"{path}:{number}: unmatched closing brace")
            stack.pop()
            continue
        match = COMPLEX.match(line)
        if match:
            stack[-1][2].setdefault(match.group(1), []).append(match.group(2))
            continue
        match = SIMPLE.match(line)
        if match:
            stack[-1][2][match.group(1)] = match.group(2).strip('"')
            continue
        fail(f"{path}:{number}: unparsed line: {line}")
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups not closed")
    return root


def table_values(group, path):
    values = []
    for entry in group[2].get("values", []):
        for text in re.findall(r'"([^"]*)"', entry):
            for item in text.split(","):
                item = item.strip()
                if item:
                    try:
                        values.append(float(item))
                    except ValueError:
                        fail(f"{path}: value {item} of {group[0]} is not a number")
    if not values:
        fail(f"{path}: table {group[0]} has no values")
    return values


def model_pins(path):
    """Pin name to (direction, capacitance, arcs), arcs keyed by related pin, type, sense and table."""
    root = parse_liberty(path)
    cells = [group for library in root[3] if library[0] == "library" for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]
    pins = {}

    def collect(group):
        for child in group[3]:
            if child[0] == "bus":
                collect(child)
            elif child[0] == "pin":
                arcs = {}
                for timing in child[3]:
                    if timing[0] != "timing":
                        continue
                    key = (timing[2].get("related_pin", ""), timing[2].get("timing_type", ""),
                           timing[2].get("timing_sense", ""))
                    for table in timing[3]:
                        arcs[key + (table[0],)] = table_values(table, path)
                try:
                    capacitance = float(child[2].get("capacitance", "nan"))
                except ValueError:
                    fail(f"{path}: capacitance of {child[1]} is not a number")
                pins[child[1]] = (child[2].get("direction", ""), capacitance, arcs)

    collect(cell)
    if not pins:
        fail(f"{path}: no pins")
    try:
        area = float(cell[2].get("area", "nan"))
    except ValueError:
        fail(f"{path}: area is not a number")
    return area, pins


def group_of(pin):
    for prefix, label in GROUPS:
        if pin.startswith(prefix):
            return label
    fail(f"pin {pin} belongs to no port group")


def kind_of(arc):
    related, timing_type, _, table = arc
    if table.endswith("transition"):
        return "output slew"
    if timing_type.endswith("clock_tree_path"):
        return "clock insertion"
    if table.endswith("constraint"):
        return "hold" if timing_type.startswith(("hold", "removal")) else "setup"
    return "clock to output"


def compare_models(old_path, new_path, corner):
    old_area, old_pins = model_pins(old_path)
    new_area, new_pins = model_pins(new_path)
    if set(old_pins) != set(new_pins):
        fail(f"{corner}: ports differ: {sorted(set(old_pins) ^ set(new_pins))[:8]}")
    worst = {}
    capacitance = (0.0, "")
    listed = []
    for name in sorted(old_pins):
        old_direction, old_cap, old_arcs = old_pins[name]
        new_direction, new_cap, new_arcs = new_pins[name]
        if old_direction != new_direction:
            fail(f"{corner}: direction of {name} changed")
        if set(old_arcs) != set(new_arcs):
            fail(f"{corner}: arcs of {name} differ: {sorted(set(old_arcs) ^ set(new_arcs))[:4]}")
        change = new_cap - old_cap
        if abs(change) > CAP_LISTED:
            listed.append((name, old_cap, new_cap))
        if abs(change) > abs(capacitance[0]):
            capacitance = (change, name)
        for arc, old_values in old_arcs.items():
            new_values = new_arcs[arc]
            if len(old_values) != len(new_values):
                fail(f"{corner}: table sizes of {name} {arc} differ")
            delta = max((b - a for a, b in zip(old_values, new_values)), key=abs)
            key = (group_of(name), kind_of(arc))
            if key not in worst or abs(delta) > abs(worst[key][0]):
                worst[key] = (delta, name, arc[0])
    return new_area - old_area, capacitance, worst, len(old_pins), listed


# ============================================================================
# LEF
# ============================================================================

def lef_parts(path):
    """The macro's SIZE line, each PIN block's lines and the OBS lines."""
    size = None
    pins = {}
    obstructions = []
    current = None
    in_obs = False
    for line in lines_of(path):
        text = line.strip()
        if text.startswith("SIZE "):
            size = text
        elif text.startswith("PIN "):
            current = text.split()[1]
            pins[current] = []
        elif current is not None and text == f"END {current}":
            current = None
        elif current is not None:
            pins[current].append(text)
        elif text == "OBS":
            in_obs = True
        elif in_obs and text == "END":
            in_obs = False
        elif in_obs:
            obstructions.append(text)
    if size is None or not pins:
        fail(f"{path}: no macro size or no pins")
    return size, pins, obstructions


# ============================================================================
# Report
# ============================================================================

def table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="view folder of the earlier release")
    parser.add_argument("--new", required=True, help="view folder of the later release")
    args = parser.parse_args()

    old_size, old_pins, old_obs = lef_parts(Path(args.old) / LEF_NAME)
    new_size, new_pins, new_obs = lef_parts(Path(args.new) / LEF_NAME)
    if set(old_pins) != set(new_pins):
        fail(f"LEF pins differ: {sorted(set(old_pins) ^ set(new_pins))[:8]}")
    changed_pins = [name for name in old_pins if old_pins[name] != new_pins[name]]
    print("Abstract:")
    print()
    print(table(("Item", "Change"), [
        ("macro size", "none" if old_size == new_size else f"{old_size} to {new_size}"),
        ("pins", f"{len(changed_pins)} of {len(old_pins)} changed"),
        ("obstruction lines", "none" if old_obs == new_obs
         else f"{len(set(old_obs) ^ set(new_obs))} of {len(old_obs)} differ"),
    ]))
    print()

    for corner, name in CORNERS:
        area, capacitance, worst, count, listed = compare_models(Path(args.old) / name, Path(args.new) / name, corner)
        print(f"Timing model at {corner} ({count} pins, area change {area:+.3f} um2, largest pin "
              f"capacitance change {capacitance[0]:+.4f} fF{' at ' + capacitance[1] if capacitance[1] else ''}):")
        print()
        rows = []
        for (group, kind), (delta, pin, related) in sorted(worst.items()):
            rows.append((group, kind, f"{delta:+.1f}", f"{pin} ({related})" if related else pin))
        print(table(("Ports", "Arc", "Largest change (ps)", "At"), rows))
        print()
        if listed:
            print(f"Pins whose capacitance changed by more than {CAP_LISTED} fF at {corner}:")
            print()
            print(table(("Pin", "Before (fF)", "After (fF)"),
                        [(name, f"{old:.3f}", f"{new:.3f}") for name, old, new in listed]))
            print()


if __name__ == "__main__":
    main()
