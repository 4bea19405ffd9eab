#!/usr/bin/env python3
"""Figure tables of the integration notes from one run's views and sign-off.

Prints, in the notes' reStructuredText layout, the tables whose figures come
from the final layout of a run:

- section 5, clock insertion at SS and FF (build/views/logs/clock_latency_*.rpt),
- section 6.2, worst slack of each group of ports (sign-off's timing tables,
  through scripts/port_slack.py),
- section 6.3, clock-to-output of the models against the earliest flat
  arrival (build/views/logs/compare_*.rpt), for the outputs whose gap is over
  25 ps at SS, and the largest gap of the others,
- section 10, worst slack of the paths from and to SRAM pins.

    python3 scripts/integration_tables.py --views build/views --signoff build/signoff/full

The tables of doc/integration.rst are copied from this output, and the notes
name the run. Fails (exit 1) on a missing report, a line of a report table
that it cannot parse, or a report without the table it needs.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import port_slack  # noqa: E402

CORNERS = (("SS", "ss"), ("FF", "ff"))
GAP_LISTED = 25.0


def fail(message):
    print(f"integration_tables: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text(encoding="utf-8").splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(text):
    return f"{float(text):,.1f}"


def clock_latency(views):
    rows = []
    for corner, suffix in CORNERS:
        path = f"{views}/logs/clock_latency_{suffix}.rpt"
        lines = read(path)
        found = 0
        for line in lines:
            match = re.match(r"^(clk_\w+)\s+(registers|port regs)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$", line)
            if match:
                clock, sinks, count, low, mean, high, spread = match.groups()
                rows.append([corner, f"``{clock}``", sinks, f"{int(count):,}", number(low), number(mean),
                             number(high), number(spread)])
                found += 1
            elif line.startswith("clk_"):
                fail(f"{path}: line not understood: {line}")
        if found != 4:
            fail(f"{path}: {found} latency rows, expected 4")
    return rst_table(["Corner", "Clock", "Sinks", "Count", "Min (ps)", "Mean (ps)", "Max (ps)", "Spread (ps)"], rows)


def clock_to_output(views):
    arcs = {}
    for corner, suffix in CORNERS:
        path = f"{views}/logs/compare_{suffix}.rpt"
        lines = read(path)
        try:
            start = next(i for i, line in enumerate(lines) if line.startswith("Clock to output, model arc"))
        except StopIteration:
            fail(f"{path}: no clock-to-output section")
        rows = 0
        for line in lines[start + 1:]:
            if line.startswith("Port "):
                continue
            if not line.strip():
                if rows:
                    break
                continue
            fields = line.split()
            if len(fields) != 7:
                fail(f"{path}: line not understood: {line}")
            port, clock, edge, model, early, gap, _ = fields
            try:
                arcs.setdefault((port, edge), {})[corner] = (float(model), float(early), float(gap))
            except ValueError:
                fail(f"{path}: line not understood: {line}")
            rows += 1
        if rows == 0:
            fail(f"{path}: empty clock-to-output section")
    listed = []
    others = {"SS": 0.0, "FF": 0.0}
    for (port, edge), figures in sorted(arcs.items()):
        if set(figures) != {"SS", "FF"}:
            fail(f"{port} {edge}: not in both corners")
        if figures["SS"][2] > GAP_LISTED:
            listed.append([f"``{port}``", edge] + [f"{value:.1f}" for corner in ("SS", "FF") for value in figures[corner]])
        else:
            for corner in others:
                others[corner] = max(others[corner], figures[corner][2])
    table = rst_table(["Output", "Edge", "SS model", "SS earliest", "SS gap", "FF model", "FF earliest", "FF gap"], listed)
    return table + f"\n\nLargest gap of the other outputs: {others['SS']:.1f} ps at SS, {others['FF']:.1f} ps at FF."


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, help="views build folder (build/views)")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the run")
    args = parser.parse_args()

    print("Section 5, clock insertion\n")
    print(clock_latency(args.views))
    print("\nSection 6.3, clock to output\n")
    print(clock_to_output(args.views))
    print("\nSections 6.2 and 10, from scripts/port_slack.py\n")
    sys.argv = ["port_slack.py", args.signoff]
    port_slack.main()


if __name__ == "__main__":
    main()
