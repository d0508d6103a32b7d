#!/usr/bin/env python3
"""Static IR drop of the slice and the top added per rail, from each level's sign-off report."""

import argparse
import hashlib
import json
import os
import re
import sys

DROP_TEXT = re.compile(r"^\s*(\d+(?:\.\d+)?)\s*%")


class CheckError(Exception):
    pass


def level_drops(path, design, rails):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")

    if report.get("top") != design:
        raise CheckError(f"{path} is the report of {report.get('top')!r}, not of {design}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        status = check.get("status") if check else "absent"
        raise CheckError(f"{path} has no IR figures (check ir: {status})")

    # Layout inputs that changed since the run make its figures stale.
    for name, digest in report.get("inputs", {}).items():
        if name.endswith(".def") and os.path.exists(name):
            with open(name, "rb") as stream:
                if hashlib.file_digest(stream, "sha256").hexdigest() != digest:
                    raise CheckError(f"{path} predates the current {name}")

    items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    drops = {}
    for rail in rails:
        text = items.get(f"drop/{rail}")
        if text is None:
            raise CheckError(f"{path} has no item drop/{rail}")
        match = DROP_TEXT.match(text)
        if not match:
            raise CheckError(f"{path}, drop/{rail}: cannot read a percentage in {text!r}")
        drops[rail] = float(match.group(1))
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--slice-design", default="scu_slice")
    parser.add_argument("--top-design", default="scu_top")
    parser.add_argument("--rails", default="VDD,VSS")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, both levels together")
    arguments = parser.parse_args()
    rails = arguments.rails.split(",")

    try:
        slice_drops = level_drops(arguments.slice, arguments.slice_design, rails)
        top_drops = level_drops(arguments.top, arguments.top_design, rails)
    except CheckError as error:
        print(f"FAIL ir_sum: {error}")
        return 1

    failures = 0
    for rail in rails:
        total = slice_drops[rail] + top_drops[rail]
        verdict = "PASS" if total <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} ir_sum {rail}: slice {slice_drops[rail]:.3f}% + top {top_drops[rail]:.3f}%"
              f" = {total:.3f}% (at most {arguments.limit:g}%)")
    print(f"check_ir_sum: {'fail' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
