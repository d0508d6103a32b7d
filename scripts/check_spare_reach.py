#!/usr/bin/env python3
"""Spare cell mix and reach of one level, from its final DEF."""

import argparse
import bisect
import fnmatch
import re
import sys
import tomllib

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE_NAME = re.compile(r"^spare_(.+)_(\d+)$")


class CheckError(Exception):
    pass


def whole_statement(lines, first):
    text = first
    while not text.rstrip().endswith(";"):
        line = next(lines, None)
        if line is None:
            raise CheckError("the DEF ends inside a statement")
        text += " " + line.strip()
    return text


def read_def(path):
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")

    units = None
    components = {}
    clock_nets = []
    tie_nets = {}
    declared = {}
    net_count = 0
    with stream:
        lines = iter(stream)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                declared["COMPONENTS"] = int(words[1])
                for line in lines:
                    if line.strip().startswith("END COMPONENTS"):
                        break
                    if not line.strip():
                        continue
                    text = whole_statement(lines, line.strip())
                    fields = text.split()
                    if fields[0] != "-" or len(fields) < 3:
                        raise CheckError(f"unparsed component: {text[:120]}")
                    placement = PLACEMENT.search(text)
                    point = (int(placement.group(2)), int(placement.group(3))) if placement else None
                    components[fields[1]] = (fields[2], point)
            elif words[0] == "NETS":
                declared["NETS"] = int(words[1])
                net_count, clock_nets, tie_nets = read_nets(lines)

    if units is None:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
    if "COMPONENTS" not in declared or len(components) != declared["COMPONENTS"]:
        raise CheckError(f"{path}: {len(components)} components read, {declared.get('COMPONENTS')} declared")
    if "NETS" not in declared or net_count != declared["NETS"]:
        raise CheckError(f"{path}: {net_count} nets read, {declared.get('NETS')} declared")
    return units, components, clock_nets, tie_nets


# Only the connections and the USE keyword are kept, since routed nets run to many lines.
def read_nets(lines):
    count = 0
    clock_nets = []
    tie_nets = {}
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            return count, clock_nets, tie_nets
        if not stripped:
            continue
        if not stripped.startswith("- "):
            raise CheckError(f"unparsed net line: {stripped[:120]}")
        count += 1
        pins = []
        use = None
        depth = 0
        in_properties = False
        name = stripped.split()[1]
        words = stripped.split()[2:]
        while True:
            if in_properties:
                if "USE" in words:
                    index = words.index("USE")
                    if index + 1 < len(words):
                        use = words[index + 1]
            else:
                for position, word in enumerate(words):
                    if word == "(":
                        depth += 1
                        pins.append([])
                    elif word == ")":
                        depth -= 1
                    elif depth:
                        pins[-1].append(word)
                    elif word == "+":
                        in_properties = True
                        rest = words[position:]
                        if "USE" in rest and rest.index("USE") + 1 < len(rest):
                            use = rest[rest.index("USE") + 1]
                        break
                    elif word != ";":
                        raise CheckError(f"unparsed net: {stripped[:120]}")
            if line.rstrip().endswith(";"):
                break
            line = next(lines, None)
            if line is None:
                raise CheckError("the DEF ends inside NETS")
            words = line.split()
        if use == "CLOCK":
            clock_nets.append([tuple(pin[:2]) for pin in pins if len(pin) >= 2])
        if name.startswith("spare_low_"):
            tie_nets[name[len("spare_low_"):]] = {tuple(pin[:2]) for pin in pins if len(pin) >= 2}
    raise CheckError("the DEF has no END NETS")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# A cell on two or more clock nets passes the clock on (buffer, inverter or clock gate), while a
# flop or an SRAM sits on one.
def clock_tree(clock_nets):
    nets_of = {}
    for index, net in enumerate(clock_nets):
        for instance, _ in net:
            if instance != "PIN":
                nets_of.setdefault(instance, set()).add(index)
    tree_cells = {instance for instance, nets in nets_of.items() if len(nets) > 1}

    # Drivers, traced down from the clock ports
    driver = {}
    pending = [index for index, net in enumerate(clock_nets) if any(instance == "PIN" for instance, _ in net)]
    for index in pending:
        driver[index] = "PIN"
    while pending:
        index = pending.pop()
        for instance, _ in clock_nets[index]:
            if instance in tree_cells and instance != driver[index]:
                for below in nets_of[instance] - {index}:
                    if below not in driver:
                        driver[below] = instance
                        pending.append(below)
    return tree_cells, nets_of, driver


def group_leaves(pattern, clock_nets, tree_cells, nets_of, driver):
    roots = [instance for instance in nets_of if fnmatch.fnmatchcase(instance, pattern)]
    if not roots:
        raise CheckError(f"no cell on a clock net matches {pattern}")
    driven = {}
    for index, name in driver.items():
        driven.setdefault(name, []).append(index)

    # A register's own leaf, or every leaf below a clock gate
    leaves = set()
    for root in roots:
        if root not in tree_cells:
            leaves.update(driver.get(index) for index in nets_of[root])
            continue
        pending = list(driven.get(root, []))
        while pending:
            index = pending.pop()
            for instance, _ in clock_nets[index]:
                if instance in tree_cells and instance != driver[index]:
                    pending.extend(driven.get(instance, []))
                elif instance not in tree_cells and instance != "PIN":
                    leaves.add(driver[index])
    leaves -= {None, "PIN"}
    if not leaves:
        raise CheckError(f"no leaf buffer drives the registers of {pattern}")
    return sorted(leaves)


# Largest distance from a point of FROM to the nearest point of TO, with that point
def reach(points_from, points_to):
    targets = sorted(points_to)
    xs = [x for x, _ in targets]
    worst = (-1, None)
    for name, (x, y) in points_from:
        best = float("inf")
        middle = bisect.bisect_left(xs, x)
        for step in (range(middle, len(targets)), range(middle - 1, -1, -1)):
            for index in step:
                dx = abs(targets[index][0] - x)
                if dx >= best:
                    break
                best = min(best, dx + abs(targets[index][1] - y))
        if best > worst[0]:
            worst = (best, name)
    return worst


def check(def_path, level, settings):
    units, components, clock_nets, tie_nets = read_def(def_path)
    if not clock_nets:
        raise CheckError(f"{def_path} has no net with USE CLOCK")
    cells = settings["cells"]
    kinds = settings[level]["kinds"]

    tree_cells, nets_of, driver = clock_tree(clock_nets)
    spares = {}
    ties = set()
    logic = []
    faults = []
    for name, (master, point) in components.items():
        spare = SPARE_NAME.match(name)
        if spare and spare.group(1) == "tie":
            ties.add(spare.group(2))
            continue
        if spare:
            if point is None:
                faults.append(f"{name} is not placed")
                continue
            spares.setdefault(spare.group(1), []).append((name, master, spare.group(2), point))
            continue
        if matches(master, cells["fill"] + cells["taps"] + cells["ties"] + cells["macros"]):
            continue
        if not matches(master, cells["standard"]):
            raise CheckError(f"{name}: master {master} is neither a standard cell nor a listed macro")
        if point is None or name in tree_cells:
            continue
        logic.append((name, point))
    if not logic:
        raise CheckError(f"{def_path} has no placed logic cells")

    for kind in sorted(set(spares) - set(kinds)):
        faults.append(f"{len(spares[kind])} spares of kind {kind}, which the mix does not have")
    numbers = {number for group in spares.values() for _, _, number, _ in group}
    if numbers != ties:
        faults.append(f"{len(numbers ^ ties)} spares or tie cells without their partner (spare_tie_NNN)")

    print(f"INFO spare_reach {level}: {len(logic)} logic cells, {len(tree_cells)} clock tree cells, "
          f"distances Manhattan between placement points")
    print(f"{'kind':<12} {'cell':<22} {'count':>5} {'mix':>4} {'reach um':>9} {'bar um':>7}  verdict  from")
    for kind, setting in kinds.items():
        group = spares.get(kind, [])
        points = [(name, point) for name, _, _, point in group]
        wrong = sorted({master for _, master, _, _ in group if master != setting["cell"]})
        verdict = "pass"
        distance = None
        source = ""
        if not group:
            verdict = "FAIL"
            faults.append(f"{kind} has no spare")
        else:
            if "clock" in setting:
                leaves = group_leaves(setting["clock"], clock_nets, tree_cells, nets_of, driver)
                leaf_points = [components[leaf][1] for leaf in leaves]
                distance, source = reach(points, [point for point in leaf_points if point])
                source = f"{source} to its leaf"
            else:
                distance, source = reach(logic, [point for _, point in points])
            distance /= units
            if distance > setting["reach"]:
                verdict = "FAIL"
                faults.append(f"{kind} reaches {distance:.1f} um, over its bar of {setting['reach']} um")
        if len(group) != setting["count"]:
            verdict = "FAIL"
            faults.append(f"{kind} has {len(group)} spares, the mix {setting['count']}")
        if wrong:
            verdict = "FAIL"
            faults.append(f"{kind} spares of {', '.join(wrong)}, the mix {setting['cell']}")
        for pin in setting["tied"]:
            open_pins = [name for name, _, number, _ in group
                         if not {(name, pin), (f"spare_tie_{number}", cells["tie_output"])} <= tie_nets.get(number, set())]
            if open_pins:
                verdict = "FAIL"
                faults.append(f"{kind}: {pin} of {len(open_pins)} spares is not on their tie net "
                              f"(spare_low_NNN), for example {open_pins[0]}")
        shown = f"{distance:9.1f}" if distance is not None else f"{'-':>9}"
        print(f"{kind:<12} {setting['cell']:<22} {len(group):5d} {setting['count']:4d} {shown} "
              f"{setting['reach']:7.1f}  {verdict:<7}  {source}")

    for fault in faults:
        print(f"FAIL spare_reach {level}: {fault}")
    if not faults:
        total = sum(len(group) for group in spares.values())
        print(f"PASS spare_reach {level}: {total} spares in {len(kinds)} kinds, each within its reach bar")
    return not faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--settings", required=True)
    options = parser.parse_args()
    try:
        with open(options.settings, "rb") as stream:
            settings = tomllib.load(stream)
        if options.level not in settings:
            raise CheckError(f"{options.settings} has no table [{options.level}]")
        passed = check(options.def_path, options.level, settings)
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL spare_reach {options.level}: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
