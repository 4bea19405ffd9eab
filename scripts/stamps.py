#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamps.py    Content keys of the build stages
# ----------------------------------------------------------------------------
#
# make decides by dates, and a fresh checkout dates every committed file
# anew. This script gives each stage of flow/stages.toml a key from the
# content of its inputs, the settings and the keys of the stages before it.
#
#   record   writes the key of every stage (beside its last result, done) whose results are newer than its
#            inputs and than the stage before, and whose stages before are
#            recorded too; removes the key of every other stage
#   restore  dates the results of every stage whose recorded key matches
#            the present inputs, in their old order and after every input,
#            so that make takes them as up to date; removes the other keys
#   status   prints each stage with its state
#
# A stage whose key no longer matches keeps its old dates, so make builds it
# and everything after it again. Any error (a bad table, an input pattern
# that matches nothing, an unreadable file) stops the script with status 1.

import argparse
import glob
import hashlib
import os
import sys
import time
import tomllib
from pathlib import Path


def fail(message):
    sys.exit(f"stamps: {message}")


class Table:
    def __init__(self, path, values, settings, root):
        try:
            data = tomllib.loads(Path(path).read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {path}: {error}")
        self.root = Path(root).resolve()
        self.values = values
        self.settings = sorted(settings)
        self.stages = []
        names = set()
        for entry in data.get("stage", []):
            for field, kind in (("name", str), ("after", list), ("done", str),
                                ("outputs", list), ("inputs", list)):
                if not isinstance(entry.get(field), kind):
                    fail(f"{path}: stage {entry.get('name', '?')} needs {field} as {kind.__name__}")
            unknown = set(entry) - {"name", "after", "done", "outputs", "inputs"}
            if unknown:
                fail(f"{path}: stage {entry['name']} has unknown fields {sorted(unknown)}")
            for before in entry["after"]:
                if before not in names:
                    fail(f"{path}: stage {entry['name']} follows {before}, which is not listed before it")
            if entry["name"] in names:
                fail(f"{path}: stage {entry['name']} is listed twice")
            names.add(entry["name"])
            self.stages.append(entry)
        if not self.stages:
            fail(f"{path}: no stages")
        self.hashes = {}

    def path(self, pattern):
        try:
            text = pattern.format(**self.values)
        except KeyError as error:
            fail(f"no value for placeholder {error} in {pattern}")
        full = Path(text)
        return full if full.is_absolute() else self.root / full

    def expand(self, pattern):
        return sorted(Path(name) for name in glob.glob(str(self.path(pattern)), recursive=True)
                      if os.path.isfile(name))

    def file_hash(self, path):
        if path not in self.hashes:
            digest = hashlib.sha256()
            try:
                with open(path, "rb") as handle:
                    for block in iter(lambda: handle.read(1 << 20), b""):
                        digest.update(block)
            except OSError as error:
                fail(f"cannot read {path}: {error}")
            self.hashes[path] = digest.hexdigest()
        return self.hashes[path]

    def name(self, path):
        try:
            return str(path.relative_to(self.root))
        except ValueError:
            return str(path)

    def inputs(self, stage):
        files = []
        for pattern in stage["inputs"]:
            found = self.expand(pattern)
            if not found:
                fail(f"stage {stage['name']}: input {pattern} matches no file")
            files.extend(found)
        return files

    def keys(self):
        keys = {}
        for stage in self.stages:
            digest = hashlib.sha256()
            digest.update(f"stage {stage['name']}\n".encode())
            for setting in self.settings:
                digest.update(f"setting {setting}\n".encode())
            for before in stage["after"]:
                digest.update(f"after {before} {keys[before]}\n".encode())
            for path in self.inputs(stage):
                digest.update(f"input {self.name(path)} {self.file_hash(path)}\n".encode())
            keys[stage["name"]] = digest.hexdigest()
        return keys

    def stamp(self, stage):
        # The key sits beside the stage's last result, so that a stage run
        # again from another variant, which empties its folder, takes its
        # key with it.
        return Path(str(self.path(stage["done"])) + ".key")

    def recorded(self, stage):
        # The key, with the size and date of the last result when it was
        # recorded, so that a result written again since (a stage started
        # and stopped on the same inputs) no longer matches.
        path = self.stamp(stage)
        if not path.is_file():
            return None
        fields = path.read_text().split()
        if len(fields) != 3:
            fail(f"{path}: not a key, size and date")
        return fields[0], int(fields[1]), int(fields[2])

    def write_stamp(self, stage, key):
        done = os.stat(self.path(stage["done"]))
        self.stamp(stage).write_text(f"{key} {done.st_size} {done.st_mtime_ns}\n")

    def matches(self, stage, key):
        recorded = self.recorded(stage)
        done = self.path(stage["done"])
        if recorded is None or not done.is_file():
            return False
        stat = os.stat(done)
        return recorded == (key, stat.st_size, stat.st_mtime_ns)

    def outputs(self, stage):
        files = set()
        for pattern in stage["outputs"]:
            files.update(self.expand(pattern))
        return files


def mtime(path):
    return os.stat(path).st_mtime_ns


def record(table):
    keys = table.keys()
    state = {}
    for stage in table.stages:
        done = table.path(stage["done"])
        fresh = done.is_file() and all(state[before] for before in stage["after"])
        if fresh:
            newest = max(mtime(path) for path in table.inputs(stage))
            for before in stage["after"]:
                newest = max(newest, mtime(table.path(table.by_name[before]["done"])))
            fresh = mtime(done) >= newest
        state[stage["name"]] = fresh
        if fresh:
            table.write_stamp(stage, keys[stage["name"]])
        else:
            table.stamp(stage).unlink(missing_ok=True)
        print(f"stamps: {stage['name']:<10} {'recorded' if fresh else 'not finished'}")


def restore(table):
    keys = table.keys()
    valid = {}
    files = set()
    for stage in table.stages:
        ok = table.matches(stage, keys[stage["name"]]) and all(valid[before] for before in stage["after"])
        valid[stage["name"]] = ok
        if ok:
            files.update(table.outputs(stage))
        else:
            table.stamp(stage).unlink(missing_ok=True)
        print(f"stamps: {stage['name']:<10} {'kept' if ok else 'to build'}")
    if not files:
        return
    newest_input = max(mtime(path) for stage in table.stages for path in table.inputs(stage))
    order = sorted(files, key=lambda path: (mtime(path), str(path)))
    start = time.time_ns() - 1000 * len(order) - 1_000_000
    if start <= newest_input:
        time.sleep((newest_input - start) / 1e9 + 0.01)
        start = time.time_ns() - 1000 * len(order) - 1_000_000
    for index, path in enumerate(order):
        stamp = start + 1000 * index
        os.utime(path, ns=(stamp, stamp))
    for stage in table.stages:
        if valid[stage["name"]]:
            table.write_stamp(stage, keys[stage["name"]])
    print(f"stamps: {len(order)} results of {sum(valid.values())} stages dated after their inputs")


def status(table):
    keys = table.keys()
    for stage in table.stages:
        recorded = table.recorded(stage)
        state = ("no key" if recorded is None else "matches" if table.matches(stage, keys[stage["name"]])
                 else "changed")
        print(f"stamps: {stage['name']:<10} {state}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("record", "restore", "status"))
    parser.add_argument("--table", required=True)
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--value", action="append", default=[], metavar="NAME=VALUE",
                        help="placeholder of the table")
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting that the stages depend on")
    args = parser.parse_args()
    values = {}
    for item in args.value:
        name, sep, value = item.partition("=")
        if not sep or not name:
            fail(f"--value {item} is not NAME=VALUE")
        values[name] = value
    for item in args.setting:
        if "=" not in item:
            fail(f"--setting {item} is not NAME=VALUE")
    table = Table(args.table, values, args.setting, args.root)
    table.by_name = {stage["name"]: stage for stage in table.stages}
    {"record": record, "restore": restore, "status": status}[args.command](table)


if __name__ == "__main__":
    main()
