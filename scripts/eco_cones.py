#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py    Functional ECO patch from two synthesized netlists
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CONSTANT = re.compile(r"^(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$")


def fail(message):
    sys.exit(f"eco_cones: {message}")


# ============================================================================
# Cell library pins
# ============================================================================

def read_lef_pins(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"pins": {}, "block": False}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and len(words) > 1 and words[1] == "BLOCK" and pin is None:
                master["block"] = True
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "input"
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# ============================================================================
# Netlist
# ============================================================================

def canonical(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace(" ", "")


class Netlist:
    """A flat gate-level module: cells, their pin nets, ports, assigns."""

    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.read(Path(path).read_text(errors="replace"))
        self.index()

    # Bits of a connection, most significant first
    def bits(self, text):
        text = text.strip()
        if text == "":
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                fail(f"{self.path}: unbalanced concatenation {text[:80]}")
            result = []
            for part in self.split_top(text[1:-1]):
                result.extend(self.bits(part))
            return result
        match = CONSTANT.match(text)
        if match:
            width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
            if base == "b":
                value = digits.rjust(width, "0")
            elif base == "h":
                value = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4
                                for digit in digits).rjust(width, "0")[-width:]
            else:
                value = format(int(digits), "b").rjust(width, "0")
            return [f"1'b{bit.lower()}" for bit in value[-width:]]
        if text.startswith("\\"):
            end = text.find(" ")
            if end < 0:
                return [canonical(text)]
            name = canonical(text[:end])
            rest = text[end:].strip()
        else:
            match = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\s*(.*)$", text)
            if not match:
                fail(f"{self.path}: connection not understood: {text[:80]}")
            name, rest = match.group(1), match.group(2).strip()
        if rest == "":
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        match = re.match(r"^\[(\d+)\]$", rest)
        if match:
            return [f"{name}[{match.group(1)}]"]
        match = re.match(r"^\[(\d+):(\d+)\]$", rest)
        if match:
            msb, lsb = int(match.group(1)), int(match.group(2))
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        fail(f"{self.path}: connection not understood: {text[:80]}")

    @staticmethod
    def split_top(text):
        parts, depth, start = [], 0, 0
        for index, char in enumerate(text):
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            elif char == "," and depth == 0:
                parts.append(text[start:index])
                start = index + 1
        parts.append(text[start:])
        return [part for part in parts if part.strip()]

    def read(self, text):
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = 0
        for statement in text.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            if statement.startswith("module "):
                modules += 1
                if modules > 1:
                    fail(f"{self.path}: more than one module; a flat netlist is expected")
                continue
            if statement == "endmodule":
                continue
            keyword = statement.split(" ", 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                rest = statement[len(keyword):].strip()
                msb = lsb = None
                match = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", rest)
                if match:
                    msb, lsb, rest = int(match.group(1)), int(match.group(2)), match.group(3)
                for name in (canonical(part) for part in self.split_names(rest)):
                    if msb is not None:
                        self.widths[name] = (msb, lsb)
                    if keyword == "inout":
                        fail(f"{self.path}: inout port {name} is not handled")
                    if keyword in ("input", "output"):
                        names = self.bits(name) if msb is None else \
                            [f"{name}[{index}]" for index in self.range(msb, lsb)]
                        (self.inputs if keyword == "input" else self.outputs).update(names)
                continue
            if keyword == "endmodule":
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                left_bits, right_bits = self.bits(left), self.bits(right)
                if len(left_bits) != len(right_bits):
                    fail(f"{self.path}: assign of unequal widths: {statement[:80]}")
                for target, source in zip(left_bits, right_bits):
                    self.alias[target] = source
                continue
            self.read_cell(statement)
        if modules != 1:
            fail(f"{self.path}: no module found")

    @staticmethod
    def range(msb, lsb):
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    @staticmethod
    def split_names(text):
        names, current = [], ""
        for part in text.split(","):
            names.append(part.strip())
        return [name for name in names if name]

    def read_cell(self, statement):
        if statement.startswith("\\"):
            fail(f"{self.path}: statement not understood: {statement[:80]}")
        master, rest = statement.split(" ", 1)
        if rest.startswith("\\"):
            end = rest.find(" ")
            name, rest = rest[:end], rest[end:].strip()
        else:
            name, rest = rest.split(" ", 1) if " " in rest else (rest, "")
            rest = rest.strip()
        name = canonical(name)
        if not (rest.startswith("(") and rest.endswith(")")):
            fail(f"{self.path}: cell {name} not understood: {statement[:80]}")
        if master not in self.lef:
            fail(f"{self.path}: cell {name} has master {master}, which no LEF gives")
        pins = {}
        body = rest[1:-1]
        for match in re.finditer(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(((?:[^()])*)\)", body):
            pin, connection = match.group(1), match.group(2)
            bits = self.bits(connection)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                fail(f"{self.path}: assign loop at {net}")
        return net

    def index(self):
        for name, (master, pins) in self.cells.items():
            directions = self.lef[master]["pins"]
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                direction = directions.get(pin)
                if direction is None:
                    fail(f"{self.path}: cell {name} ({master}) has no pin {pin} in its LEF")
                if direction == "output":
                    if net in self.driver and not net.startswith("1'b"):
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.cells[name][0]
        return "sequential" if SEQUENTIAL.match(master) or self.lef[master]["block"] else "logic"


# ============================================================================
# Structural keys
# ============================================================================

# Two nets have equal keys when the same cells, pin for pin, lead to them
# from the same registers, macros, ports and constants.
def keys_of(netlist):
    memo = {}

    def key(net):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                memo[current] = current
                stack.pop()
                continue
            if current in netlist.inputs and current not in netlist.driver:
                memo[current] = f"port:{current}"
                stack.pop()
                continue
            if current not in netlist.driver:
                memo[current] = f"open:{current}"
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            if netlist.kind(cell) == "sequential":
                memo[current] = f"cell:{cell}:{pin}"
                stack.pop()
                continue
            master, pins = netlist.cells[cell]
            inputs = sorted((name, value) for name, value in pins.items()
                            if netlist.lef[master]["pins"][name] != "output")
            missing = [value for _, value in inputs if value not in memo]
            if missing:
                if len(stack) > 200000:
                    fail(f"{netlist.path}: combinational loop near {current}")
                stack.extend(missing)
                continue
            text = master + ":" + pin + "(" + ",".join(f"{name}={memo[value]}" for name, value in inputs) + ")"
            memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    return key


def endpoints(netlist):
    """Input pins of registers and macros, and output ports."""
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if netlist.kind(name) != "sequential":
            continue
        for pin, net in pins.items():
            if netlist.lef[master]["pins"][pin] != "output":
                result[(name, pin)] = net
    for port in netlist.outputs:
        result[("port", port)] = netlist.resolve(port)
    return result


# ============================================================================
# Patch
# ============================================================================

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Cones of the changed and new registers of a functional ECO")
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the release's final database")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--scope", required=True, nargs="+", help="patterns of the registers the patch may add")
    parser.add_argument("--changed", required=True, nargs="+", help="patterns of the registers whose logic it changes")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True, help="Tcl list of edits")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef = read_lef_pins(args.lef)
    old = Netlist(args.old, lef)
    new = Netlist(args.new, lef)
    layout = Netlist(args.layout, lef)
    old_key = keys_of(old)
    new_key = keys_of(new)

    # Flat synthesis restructures logic far from the patch and can keep
    # another one of a set of equal registers, so neither a structural
    # difference nor a missing name marks a change. The registers that the
    # patch changes are named, and a new register must lie in its scope. The
    # sign-off equivalence of the final layout with the patched netlist is
    # the proof that nothing else changed.
    # Patterns take * as their only wildcard, since names hold brackets
    def matches(cell, patterns):
        return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), cell) for pattern in patterns)

    new_registers = sorted(cell for cell in new.cells
                           if new.kind(cell) == "sequential" and cell not in layout.cells
                           and matches(cell, args.scope))
    renamed_new = sorted(cell for cell in new.cells
                         if new.kind(cell) == "sequential" and cell not in old.cells
                         and not matches(cell, args.scope))
    renamed_old = sorted(cell for cell in old.cells
                         if old.kind(cell) == "sequential" and cell not in new.cells)
    if len(renamed_new) != len(renamed_old):
        fail(f"{len(renamed_new)} registers outside the scope are new and {len(renamed_old)} of the release "
             f"are gone; only renamed merged registers are expected there")
    stray = [cell for cell in new_registers if cell in old.cells]
    if stray:
        fail(f"registers of the release missing from the layout: {stray[:10]}")

    # Nets of the release that the layout still holds, by structural key
    reusable = {}
    for net in old.driver:
        if net in layout.driver and old.kind(old.driver[net][0]) == "logic":
            reusable.setdefault(old_key(net), net)

    new_ends = endpoints(new)
    changed_registers = sorted(cell for cell in new.cells
                               if new.kind(cell) == "sequential" and cell in layout.cells
                               and matches(cell, args.changed))
    unmatched = [pattern for pattern in args.changed
                 if not any(matches(cell, [pattern]) for cell in changed_registers)]
    if unmatched:
        fail(f"changed-register patterns that match no register of both netlists: {unmatched}")
    changed = sorted(end for end in new_ends if end[0] in changed_registers)
    added = sorted(end for end in new_ends if end[0] in new_registers)
    same = [end for end in changed if end[1] != "CLK" and new_key(new_ends[end]) == old_key(old.cells[end[0]][1][end[1]])]

    # Copy the cones, reusing every net of the release that the layout holds
    edits = []
    created_cells = []
    created_nets = {}
    reused = set()

    def new_net_name(net):
        name = args.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net)
        if created_nets.get(net, name) != name or (name in taken_names and taken_names[name] != net):
            fail(f"net names {net} and {taken_names.get(name)} meet in {name}")
        taken_names[name] = net
        return name

    taken_names = {}

    def net_ref(net):
        if net.startswith("1'b"):
            fail(f"constant {net} reaches a cone; a tie cell is expected")
        key = new_key(net)
        if net in created_nets:
            return ("new", created_nets[net])
        if key.startswith("port:"):
            return ("port", key[5:])
        if key.startswith("cell:"):
            _, cell, pin = key.split(":", 2)
            if cell in new_registers:
                return ("new", created_nets.setdefault(net, new_net_name(net)))
            if cell not in layout.cells:
                fail(f"register or macro {cell} feeds a cone but is not in the layout")
            return ("pin", f"{cell}/{pin}")
        if key in reusable:
            reused.add(reusable[key])
            return ("net", reusable[key])
        return None

    stack = []

    # Buffers of synthesis are not copied, as the flow removes them too before
    # its own repair
    def want(net):
        while net in new.driver and new.cells[new.driver[net][0]][0].startswith("BUF") \
                and net not in created_nets:
            net = new.cells[new.driver[net][0]][1]["A"]
        ref = net_ref(net)
        if ref is None:
            stack.append(net)
            name = new_net_name(net)
            created_nets[net] = name
            return ("new", name)
        return ref

    for cell in new_registers:
        master, pins = new.cells[cell]
        for pin, net in pins.items():
            if lef[master]["pins"][pin] == "output":
                created_nets.setdefault(net, new_net_name(net))

    connections = []
    for end in changed + added:
        cell, pin = end
        net = new_ends[end]
        if cell == "port":
            fail(f"output port {pin} changed; a port change is not an ECO of this kind")
        master, pins = new.cells[cell]
        if pins.get(pin) is None:
            continue
        if SEQUENTIAL.match(master) and pin == "CLK":
            continue
        connections.append((cell, pin, want(net)))

    made = set()
    while stack:
        net = stack.pop()
        cell, pin = new.driver[net]
        if cell in made:
            continue
        made.add(cell)
        master, pins = new.cells[cell]
        name = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", cell)
        pin_refs = []
        for cell_pin, cell_net in sorted(pins.items()):
            if lef[master]["pins"][cell_pin] == "output":
                pin_refs.append((cell_pin, ("new", created_nets.setdefault(cell_net, new_net_name(cell_net)))))
            else:
                pin_refs.append((cell_pin, want(cell_net)))
        created_cells.append((name, master, pin_refs))

    # Clock and scan of the new registers follow registers of the same clock net
    clock_mates = {}
    for cell in new_registers:
        master, pins = new.cells[cell]
        clock = pins.get("CLK")
        mates = [other for other, pin in new.loads.get(clock, [])
                 if pin == "CLK" and other in layout.cells and other not in new_registers
                 and new.cells[other][0].startswith("DFFHQN")]
        mates.sort(key=lambda other: (-len(os.path.commonprefix([cell, other])), other))
        if not mates:
            fail(f"new register {cell}: no register of the layout shares its clock net {clock}")
        clock_mates[cell] = mates

    # Gates of the layout that the changed endpoints no longer need are found
    # by the ECO script on the database, which also holds the layout's buffers.
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py. Do not edit.\n")
        handle.write(f"# old {args.old}\n# new {args.new}\n# layout {args.layout}\n")
        for net in sorted(set(created_nets.values())):
            handle.write(f"net_create {tcl_word(net)}\n")
        for cell in new_registers:
            master, pins = new.cells[cell]
            q_pins = [pin for pin in pins if lef[master]["pins"][pin] == "output"]
            handle.write(f"register_create {tcl_word(cell)} {master} "
                         f"{{{' '.join(tcl_word(pin + ' ' + created_nets[pins[pin]]) for pin in q_pins)}}} "
                         f"{{{' '.join(tcl_word(mate) for mate in clock_mates[cell][:64])}}}\n")
        for name, master, pin_refs in created_cells:
            handle.write(f"cell_create {tcl_word(name)} {master} "
                         f"{{{' '.join(tcl_word(pin + ' ' + kind + ' ' + target) for pin, (kind, target) in pin_refs)}}}\n")
        for cell, pin, (kind, target) in connections:
            handle.write(f"endpoint_connect {tcl_word(cell)} {pin} {kind} {tcl_word(target)}\n")

    with open(args.report, "w") as handle:
        handle.write(f"endpoints changed {len(changed)}\n")
        for end in changed:
            handle.write(f"  changed {end[0]}/{end[1]}\n")
        handle.write(f"endpoints added {len(added)}\n")
        handle.write(f"changed endpoints with an unchanged structure {len(same)}\n")
        for end in same:
            handle.write(f"  same {end[0]}/{end[1]}\n")
        handle.write(f"registers renamed by synthesis {len(renamed_new)}\n")
        for new_name, old_name in zip(renamed_new, renamed_old):
            handle.write(f"  {new_name} (release {old_name})\n")
        handle.write(f"registers added {len(new_registers)}\n")
        for cell in new_registers:
            handle.write(f"  register {cell} {new.cells[cell][0]}\n")
        handle.write(f"cells added {len(created_cells)}\n")
        masters = defaultdict(int)
        for _, master, _ in created_cells:
            masters[master] += 1
        for master, count in sorted(masters.items()):
            handle.write(f"  {count:5d} {master}\n")
        handle.write(f"nets added {len(set(created_nets.values()))}\n")
        handle.write(f"release nets reused {len(reused)}\n")
    print(Path(args.report).read_text(), end="")


if __name__ == "__main__":
    main()
