#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_stamps.py    Tests of scripts/stamps.py on a two-stage toy build
# ----------------------------------------------------------------------------
#
# A toy repository with two stages, built by make, is recorded, checked out
# anew (every input dated now), restored, and asked with make -q whether it
# is up to date. Then one input changes in content, and then one input
# pattern matches nothing, which must stop the script.

import os
import subprocess
import sys
import tempfile
import time
from pathlib import Path

STAMPS = Path(os.environ.get("STAMPS_SCRIPT", Path(__file__).resolve().parent / "stamps.py"))

TABLE = """
[[stage]]
name    = "one"
after   = []
done    = "build/one.out"
outputs = ["build/one.*"]
inputs  = ["src/one.txt", "common.txt"]

[[stage]]
name    = "two"
after   = ["one"]
done    = "build/two.out"
outputs = ["build/two.*"]
inputs  = ["src/two.txt"]
"""

MAKEFILE = """
build/one.out: src/one.txt common.txt
\tmkdir -p build
\tcat $^ > $@
build/two.out: build/one.out src/two.txt
\tcat $^ > $@
"""

failures = []


def check(condition, what):
    print(f"{'ok  ' if condition else 'FAIL'} {what}")
    if not condition:
        failures.append(what)


def stamps(root, command, table="stages.toml"):
    return subprocess.run([sys.executable, str(STAMPS), command, "--table", str(root / table),
                           "--root", str(root), "--setting", "threads=1"],
                          capture_output=True, text=True)


def up_to_date(root):
    return subprocess.run(["make", "-q", "-C", str(root), "build/two.out"],
                          capture_output=True).returncode == 0


def checkout(root):
    # A fresh checkout dates every committed file at the time it is laid.
    time.sleep(0.02)
    for name in ("src/one.txt", "src/two.txt", "common.txt", "stages.toml", "Makefile"):
        os.utime(root / name)


def main():
    with tempfile.TemporaryDirectory() as folder:
        root = Path(folder)
        (root / "src").mkdir()
        (root / "src/one.txt").write_text("one\n")
        (root / "src/two.txt").write_text("two\n")
        (root / "common.txt").write_text("common\n")
        (root / "stages.toml").write_text(TABLE)
        (root / "Makefile").write_text(MAKEFILE)
        subprocess.run(["make", "-s", "-C", str(root), "build/two.out"], check=True)

        result = stamps(root, "record")
        check(result.returncode == 0 and (root / "build/two.out.key").is_file(),
              "record writes a key for each finished stage")

        checkout(root)
        check(not up_to_date(root), "a fresh checkout is out of date by dates")
        result = stamps(root, "restore")
        check(result.returncode == 0 and up_to_date(root),
              "restore with unchanged content: make takes the build as up to date")

        checkout(root)
        (root / "src/two.txt").write_text("two, changed\n")
        result = stamps(root, "restore")
        one_kept = "one        kept" in result.stdout
        two_built = "two        to build" in result.stdout
        check(result.returncode == 0 and one_kept and two_built,
              "a changed input of the second stage keeps the first and builds the second")
        check(not (root / "build/two.out.key").exists(), "the key of the changed stage is removed")
        check(os.stat(root / "build/one.out").st_mtime_ns > os.stat(root / "common.txt").st_mtime_ns,
              "the kept stage is dated after its inputs")
        check(not up_to_date(root), "make builds the changed stage again")
        subprocess.run(["make", "-s", "-C", str(root), "build/two.out"], check=True)
        stamps(root, "record")
        check((root / "build/two.out.key").is_file(), "record after the rebuild writes the key again")

        time.sleep(0.02)
        (root / "build/two.out").write_text((root / "build/two.out").read_text())
        checkout(root)
        result = stamps(root, "restore")
        check("two        to build" in result.stdout,
              "a result written again after its key was recorded is built again")
        subprocess.run(["make", "-s", "-C", str(root), "build/two.out"], check=True)
        stamps(root, "record")

        checkout(root)
        result = stamps(root, "record")
        check("two        not finished" in result.stdout and not (root / "build/two.out.key").exists(),
              "record does not take results older than their inputs")

        (root / "bad.toml").write_text(TABLE.replace("src/two.txt", "src/missing.txt"))
        result = stamps(root, "status", table="bad.toml")
        check(result.returncode == 1 and "matches no file" in result.stderr,
              "an input pattern that matches nothing stops the script")

        (root / "bad2.toml").write_text(TABLE.replace('after   = ["one"]', 'after   = ["three"]'))
        result = stamps(root, "status", table="bad2.toml")
        check(result.returncode == 1, "a stage that follows an unknown stage stops the script")

    if failures:
        print(f"test_stamps: FAIL ({len(failures)} of the checks)")
        sys.exit(1)
    print("test_stamps: PASS")


if __name__ == "__main__":
    main()
