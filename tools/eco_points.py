"""Changed points of a patched netlist, from the equivalence checker's report on old against new.

eco_points.py REPORT.json OLD.v NEW.v OUT.txt

Registers are told apart by name. The checker pairs registers by behaviour where names leave some
unpaired, so every register that it lists as failing, unpaired or merged and that both netlists
name is taken as changed. A changed register whose logic is in fact the same costs nothing later,
because the router finds its cone already in the database.
"""
import json
import re
import sys

REGISTER = re.compile(r"^\s*((?:DFF|SDF|ICG)\w*|scu_slice|fakeram_\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(")


def registers(path):
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = REGISTER.match(line)
            if match:
                names.add(match.group(2).lstrip("\\"))
    return names


def main():
    report_path, old_path, new_path, out_path = sys.argv[1:5]
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("verdict") not in ("EQUIVALENT", "NOT-EQUIVALENT"):
        sys.exit("eco_points: the check ended with %s, so the changes are unknown" % report.get("verdict"))
    diagnosis = report.get("diagnosis") or {}
    if report["verdict"] == "NOT-EQUIVALENT" and diagnosis.get("undecided"):
        sys.exit("eco_points: %s points undecided" % diagnosis["undecided"])
    if diagnosis.get("failing_found", 0) != len(diagnosis.get("failing", [])):
        sys.exit("eco_points: the report lists %d of %d failing points"
                 % (len(diagnosis.get("failing", [])), diagnosis.get("failing_found", 0)))

    old = registers(old_path)
    new = registers(new_path)
    if not old or not new:
        sys.exit("eco_points: no registers read from the netlists")

    changed = set()
    ports = set()
    for point in diagnosis.get("failing", []):
        for side in ("golden", "candidate"):
            name = point.get(side)
            if not name:
                continue
            if ":" in name:
                changed.add(name.rsplit(":", 1)[0])
            else:
                ports.add(name)
    for entry in diagnosis.get("unmatched", []):
        changed.add(entry["register"])
        merged = re.match(r"merged with (\S+)", entry.get("cause", ""))
        if merged:
            changed.add(merged.group(1))

    lines = ["# %s against %s: %s, %d points differ"
             % (new_path, old_path, report["verdict"], diagnosis.get("failing_found", 0))]
    lines += ["new %s" % name for name in sorted(new - old)]
    lines += ["removed %s" % name for name in sorted(old - new)]
    lines += ["changed %s" % name for name in sorted(changed & old & new)]
    lines += ["port %s" % name for name in sorted(ports)]
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("eco_points: %d new, %d removed, %d changed registers, %d ports"
          % (len(new - old), len(old - new), len(changed & old & new), len(ports)))


main()
