#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_ir.py    Static IR drop per rail from sign-off
# ----------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from pathlib import Path

DROP_MAX_PCT = 3.0
RAILS        = ("VDD", "VSS")


def fail(text):
    print(f"check_ir: {text}", file=sys.stderr)
    sys.exit(1)


# Sign-off keeps the drop of each net only in the text of its item
# (drop/VDD: "1.9 % (at most 3), 12 mV at u_x (10, 20)"), and its figure
# ir_drop_pct is the worst of them. Both are read, and they must agree.
ITEM_TEXT = re.compile(r"^\s*([-+0-9.eE]+) % \(at most [-+0-9.eE]+\), ([-+0-9.eE]+) mV at (\S+)")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop per rail from a sign-off report")
    parser.add_argument("report", type=Path)
    args = parser.parse_args()

    try:
        report = json.loads(args.report.read_text())
    except OSError as error:
        fail(f"cannot read {args.report}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{args.report} is not JSON: {error}")

    checks = report.get("checks") if isinstance(report, dict) else None
    if not isinstance(checks, dict):
        fail(f"{args.report} has no checks")
    ir = checks.get("ir")
    if not isinstance(ir, dict):
        fail(f"{args.report} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    if ir.get("status") == "n/a":
        fail(f"the ir check judged nothing: {'; '.join(ir.get('notes', []))}")

    # Per rail
    items = {item.get("name"): item for item in ir.get("items", []) if isinstance(item, dict)}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            failed = [f"{other.get('name')}: {other.get('text')}"
                      for other in items.values() if other.get("status") != "pass"]
            fail(f"the ir check has no drop/{rail} item" + (f" ({failed[0]})" if failed else ""))
        match = ITEM_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            fail(f"drop/{rail} gives no figure: {item.get('text', '')!r}")
        percent, millivolts = float(match.group(1)), float(match.group(2))
        if not (math.isfinite(percent) and math.isfinite(millivolts)):
            fail(f"drop/{rail} is not a number: {item.get('text')!r}")
        drops[rail] = (percent, millivolts, match.group(3))

    # Worst rail
    figures = report.get("figures")
    figure = figures.get("ir_drop_pct") if isinstance(figures, dict) else None
    if not isinstance(figure, (int, float)):
        fail(f"{args.report} has no figure ir_drop_pct")
    worst = max(percent for percent, _, _ in drops.values())
    # The item text carries five significant digits.
    if abs(figure - worst) > 1e-4 * max(1.0, abs(figure)):
        fail(f"figure ir_drop_pct {figure:g} is not the worst rail's {worst:g}")

    print(f"check_ir: {args.report} (verdict {report.get('verdict')}, ir {ir.get('status')})")
    for rail in RAILS:
        percent, millivolts, where = drops[rail]
        verdict = "pass" if percent <= DROP_MAX_PCT else "FAIL"
        print(f"{verdict}  {rail}  {percent:6.3f} %  {millivolts:7.2f} mV  at {where}  (at most {DROP_MAX_PCT:g} %)")
    over = [rail for rail in RAILS if drops[rail][0] > DROP_MAX_PCT]
    if over:
        print(f"check_ir: FAIL ({', '.join(over)} over {DROP_MAX_PCT:g} %)")
        return 1
    print(f"check_ir: PASS (worst {worst:.3f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
