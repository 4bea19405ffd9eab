#!/usr/bin/env python3
"""Port and SRAM slack tables of the integration notes (sections 6.2 and 10).

Reads the functional-mode timing tables that the sign-off command wrote for
one run (<out>/timing/func/SS/sta.tsv and <out>/timing/func/FF/sta.tsv) and
prints, per port group, the worst setup slack at SS and the worst hold slack
at FF over the endpoints whose worst path starts at an input port or ends at
an output port, then the worst slack of the endpoints whose worst path starts
or ends at an SRAM pin. All figures in ps. The tables of doc/integration.rst
are copied from this output; the run is named there.

    python3 scripts/port_slack.py build/signoff/full

Fails (exit 1) on a missing table, a slack row it cannot parse, or a table
without setup or hold rows.
"""
import argparse
import re
import sys

CORNERS = (("SS", "max"), ("FF", "min"))


def fail(message):
    print(f"port_slack: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def group(name):
    """Port name without its bit index."""
    return re.sub(r"\[\d+\]$", "", name)


def is_sram(pin):
    return ".u_ram/" in pin


def read(path, kind):
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = []
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6 or fields[1] not in ("max", "min"):
                fail(f"{path}:{number}: slack row not understood")
            if fields[1] != kind:
                continue
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[4]}' is not a number")
            start = fields[6] if len(fields) > 6 else ""
            rows.append((fields[2], slack, fields[5], start))
    if not rows:
        fail(f"{path}: no {kind} slack rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", help="sign-off output folder of the run")
    args = parser.parse_args()

    ports = {}
    sram = {}
    for corner, kind in CORNERS:
        rows = read(f"{args.out}/timing/func/{corner}/sta.tsv", kind)
        for check, slack, end, start in rows:
            if "output" in check:
                name = group(end)
            elif start and "/" not in start:
                name = group(start)
            else:
                name = None
            if name is not None:
                entry = ports.setdefault(name, {})
                entry[corner] = min(slack, entry.get(corner, slack))
            for role, pin in (("from SRAM outputs", start), ("to SRAM inputs", end)):
                if is_sram(pin):
                    entry = sram.setdefault((role, corner), slack)
                    sram[(role, corner)] = min(slack, entry)
    if not ports:
        fail("no path starts or ends at a port")
    if not sram:
        fail("no path starts or ends at an SRAM pin")

    print(f"{'ports':24s} {'setup SS':>10s} {'hold FF':>10s}")
    for name in sorted(ports):
        cells = [f"{ports[name][c]:10.1f}" if c in ports[name] else f"{'-':>10s}"
                 for c, _ in CORNERS]
        print(f"{name:24s} {' '.join(cells)}")
    print()
    print(f"{'SRAM paths':24s} {'corner':>6s} {'slack':>10s}")
    for (role, corner), slack in sorted(sram.items()):
        check = "setup" if corner == "SS" else "hold"
        print(f"{role + ', ' + check:24s} {corner:>6s} {slack:10.1f}")


if __name__ == "__main__":
    main()
