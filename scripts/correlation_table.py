#!/usr/bin/env python3
"""Worst setup and hold of a level's final timing against sign-off's, per mode and corner."""
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
WORST = re.compile(r"^worst slack (max|min) (\S+)$")


def flow_figures(log_dir, errors):
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            log = Path(log_dir) / f"final_timing_{mode}_{corner}.log"
            if not log.is_file():
                errors.append(f"missing {log}")
                continue
            found = {}
            for line in log.read_text().splitlines():
                match = WORST.match(line)
                if not match:
                    continue
                try:
                    found[match.group(1)] = float(match.group(2))
                except ValueError:
                    errors.append(f"unparsed line in {log}: {line}")
            for side in ("max", "min"):
                if side not in found:
                    errors.append(f"no worst {side} slack in {log}")
            figures[mode, corner] = found
    return figures


def signoff_figures(report, errors):
    try:
        data = json.loads(Path(report).read_text())
        values = data["figures"]
    except (OSError, ValueError, KeyError) as problem:
        errors.append(f"cannot read sign-off figures from {report}: {problem}")
        return {}
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            found = {}
            for side, check in (("max", "setup"), ("min", "hold")):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if not isinstance(values.get(key), (int, float)):
                    errors.append(f"no figure {key} in {report}")
                    continue
                found[side] = values[key] * 1000.0
            figures[mode, corner] = found
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--logs", required=True, help="folder of the level's final_timing_MODE_CORNER.log")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the level")
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference in ps")
    args = parser.parse_args()

    errors = []
    flow = flow_figures(args.logs, errors)
    signoff = signoff_figures(args.signoff, errors)
    if errors:
        for error in errors:
            print(f"FAIL correlation {args.level}: {error}")
        return 1

    print("| level | mode | corner | setup flow | setup sign-off | difference | hold flow | hold sign-off | difference |")
    print("|---|---|---|---|---|---|---|---|---|")
    apart = []
    negative = []
    for mode in MODES:
        for corner in CORNERS:
            cells = []
            for side, check in (("max", "setup"), ("min", "hold")):
                ours = flow[mode, corner][side]
                theirs = signoff[mode, corner][side]
                difference = ours - theirs
                cells += [f"{ours:+.1f}", f"{theirs:+.1f}", f"{difference:+.1f}"]
                if abs(difference) > args.limit:
                    apart.append(f"{mode} {corner} {check} {difference:+.1f} ps")
                if ours < 0:
                    negative.append(f"{mode} {corner} {check} {ours:+.1f} ps")
            print(f"| {args.level} | {mode} | {corner} | " + " | ".join(cells) + " |")
    if apart:
        print(f"INFO correlation {args.level}: more than {args.limit:g} ps from sign-off: {', '.join(apart)}")
    if negative:
        print(f"FAIL correlation {args.level}: negative slack: {', '.join(negative)}")
        return 1
    count = 2 * len(MODES) * len(CORNERS)
    print(f"PASS correlation {args.level}: {count} figures, none negative, {count - len(apart)} within {args.limit:g} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
