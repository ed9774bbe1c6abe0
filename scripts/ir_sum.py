#!/usr/bin/env python3
# Static IR drop over both levels

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# The specification's static drop for each rail, which the slice and the top share.
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
LEVELS = ("rcu_slice", "rcu_top")
ITEM = re.compile(r"^(\S+) % \(at most (\S+)\), (\S+) mV at (.+)$")


def fail(message):
    print(f"IR FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def level_drops(level, name, path):
    """{rail: (percent, millivolts, level limit, place)} from the sign-off report of one level's build."""
    print(f"ir sum: reading {path}")
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        fail(f"{level}: cannot read {path} ({error.strerror}); run signoff run signoff/{name}.toml")
    except json.JSONDecodeError as error:
        fail(f"{level}: {path} is not JSON ({error})")

    # check that this is a whole run of this level's build
    if report.get("name") != name:
        fail(f"{path} is the report of {report.get('name')!r}, not {name}")
    if report.get("early"):
        fail(f"{path} is from an early run, which measures no drop")
    checks = report.get("checks") or {}
    if "ir" not in checks:
        fail(f"{level}: the run in {path} left out the check ir")

    # Refuse a report of an older database, since its drop no longer holds.
    for name, digest in (report.get("inputs") or {}).items():
        if name.endswith(".odb"):
            if not Path(name).is_file():
                fail(f"{level}: {name}, which {path} measured, is missing")
            if sha256(name) != digest:
                fail(f"{level}: {name} changed after the run in {path}; run signoff again")

    # read each rail's worst drop
    items = {item.get("name"): item for item in checks["ir"].get("items", [])}
    found = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            fail(f"{level}: {path} has no drop for {rail}")
        if item.get("status") not in ("pass", "fail"):
            fail(f"{level}: the drop of {rail} was not measured: {item.get('text')}")
        match = ITEM.match(item.get("text", ""))
        if not match:
            fail(f"{level}: unparsed drop of {rail}: {item.get('text')!r}")
        try:
            percent, limit, millivolts = (float(value) for value in match.group(1, 2, 3))
        except ValueError:
            fail(f"{level}: unparsed drop of {rail}: {item.get('text')!r}")
        found[rail] = (percent, millivolts, limit, match.group(4))
        print(f"ir sum: {level} {rail} {percent:.3f}% ({millivolts:.3g} mV) at {match.group(4)}")
    others = sorted(name for name in items if name and name.startswith("drop/") and name[5:] not in RAILS)
    if others:
        fail(f"{level}: {path} has rails that this sum does not know: {', '.join(others)}")
    return found


def supply_volts(percent, millivolts):
    return millivolts / (10 * percent) if percent > 0 else None


def main():
    parser = argparse.ArgumentParser(description="Add the slice's and the top's static IR drop for each rail.")
    parser.add_argument("--slice-build", default="build/rcu_slice", help="the slice's build folder, whose name is its run's")
    parser.add_argument("--top-build", default="build/rcu_top", help="the top's build folder, whose name is its run's")
    parser.add_argument("--slice", help="the slice's sign-off report (default: build/signoff/NAME/report.json)")
    parser.add_argument("--top", help="the top's sign-off report (default: build/signoff/NAME/report.json)")
    arguments = parser.parse_args()

    # Name each level's run after its build folder, such as rcu_slice_eco for the ECO revision.
    drops = {}
    for level, build, path in (("rcu_slice", arguments.slice_build, arguments.slice), ("rcu_top", arguments.top_build, arguments.top)):
        name = Path(build).name
        drops[level] = level_drops(level, name, path or f"build/signoff/{name}/report.json")

    # Add shares of one supply only, so check that both levels measured at the same voltage.
    for rail in RAILS:
        volts = [supply_volts(*drops[level][rail][:2]) for level in LEVELS]
        if None not in volts and abs(volts[0] - volts[1]) > 0.01 * max(volts):
            fail(f"{rail}: the levels measured at {volts[0]:.3f} V and {volts[1]:.3f} V, so their shares do not add")

    # add the levels for each rail
    missed = []
    print()
    print(f"{'rail':<5} {'slice %':>8} {'top %':>8} {'sum %':>8} {'sum mV':>8} {'limit %':>8}")
    for rail in RAILS:
        slice_drop, top_drop = drops["rcu_slice"][rail], drops["rcu_top"][rail]
        total = slice_drop[0] + top_drop[0]
        millivolts = slice_drop[1] + top_drop[1]
        print(f"{rail:<5} {slice_drop[0]:8.3f} {top_drop[0]:8.3f} {total:8.3f} {millivolts:8.2f} {LIMIT_PCT:8.1f}")
        if total > LIMIT_PCT:
            missed.append(f"{rail} drops {total:.3f}% over both levels, above {LIMIT_PCT}%")
    print("The slice's drop counts from its own supply pins, and the top's worst drop anywhere is added to it.")
    if missed:
        for line in missed:
            print(f"IR FAIL: {line}")
        sys.exit(1)
    print("IR PASS")


if __name__ == "__main__":
    main()
