#!/usr/bin/env python3
# ============================================================================
# check_ir.py : static IR drop of partition and top added per rail
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

TOP        = "lmt_tile"
PARTITIONS = ("lmt_bank", "lmt_client")
RAILS      = ("VDD", "VSS")
LIMIT_PCT  = 3.0

# An ir item of signoff reads "0.87312 % (at most 1), 5.5 mV at ...".
DROP_TEXT  = re.compile(r"^(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) % \(at most ")


def read_drops(reports, level, faults):
    """The drop of each rail of one level, in percent of the supply, from its own sign-off run."""
    path = reports / level / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        faults.append(f"{level}: cannot read {path}: {error}")
        return {}

    if report.get("name") != level:
        faults.append(f"{level}: {path} is the report of {report.get('name')!r}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        faults.append(f"{level}: the run of {path} left out the ir check")
        return {}

    # The report must come from the database that is there now.
    try:
        database = tomllib.loads(Path(f"signoff/{level}.toml").read_text())["files"]["odb"]
        digest = hashlib.sha256(Path(database).read_bytes()).hexdigest()
    except (OSError, KeyError, ValueError) as error:
        faults.append(f"{level}: cannot hash the database that signoff/{level}.toml names: {error}")
    else:
        if report.get("inputs", {}).get(database) != digest:
            faults.append(f"{level}: {path} was not made on the present {database}")

    drops = {}
    items = {item.get("name"): item for item in check.get("items", [])}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            faults.append(f"{level}: {path} has no drop of {rail}")
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            faults.append(f"{level}: the drop of {rail} was not measured: {item.get('text')!r}")
            continue
        drops[rail] = float(match.group(1))
        print(f"check_ir: {level:<10} {rail}  {drops[rail]:.3f}% in {path}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", type=Path, default=Path("build/signoff"),
                        help="folder with one LEVEL/report.json for each level")
    reports = parser.parse_args().reports

    faults = []
    top = read_drops(reports, TOP, faults)
    for partition in PARTITIONS:
        own = read_drops(reports, partition, faults)
        for rail in RAILS:
            if rail not in own or rail not in top:
                faults.append(f"{partition}: no sum for {rail}, since a drop is missing")
                continue
            total = own[rail] + top[rail]
            print(f"check_ir: {partition:<10} {rail}  {own[rail]:.3f}% + top {top[rail]:.3f}% = {total:.3f}%, "
                  f"at most {LIMIT_PCT:.1f}%")
            if total > LIMIT_PCT:
                faults.append(f"{partition}: the drop of {rail} adds up to {total:.3f}%, over {LIMIT_PCT:.1f}%")

    for message in faults:
        print(f"TARGETS FAIL: ir: {message}")
    if faults:
        print(f"check_ir: failed with {len(faults)} faults")
        return 1
    print("TARGETS PASS: ir")
    return 0


if __name__ == "__main__":
    sys.exit(main())
