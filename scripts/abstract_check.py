#!/usr/bin/env python3
"""Checks that a layout keeps the die, pins, macros and power grid of a reference DEF."""
import argparse
import sys
from collections import Counter

SUPPLIES = ("VPWR", "VGND")
MACRO_PREFIX = "sky130_sram_"
KEPT = {"VIAS", "PINS", "COMPONENTS", "SPECIALNETS"}
SKIPPED = {"NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS",
           "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES"}
STATUS = {"PLACED", "FIXED", "COVER"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON", "VIA"}
SHOWN = 6

lines = []
results = []


class DefError(Exception):
    pass


def points(tokens):
    # fold ( x y ) into one word and fill in the * of DEF wiring from the point before
    words, last, index = [], [], 0
    while index < len(tokens):
        if tokens[index] != "(":
            words.append(tokens[index])
            index += 1
            continue
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        if all(value == "*" or value.lstrip("-").isdigit() for value in values):
            values = [last[k] if value == "*" and k < len(last) else value for k, value in enumerate(values)]
            last = values
        words.append("(" + " ".join(values) + ")")
        index = end + 1
    return words


def add_pin(design, name, words):
    # pin status is not part of the abstract, so PLACED and FIXED compare equal
    groups = [[]]
    for word in points(words):
        if word == "PORT":
            groups.append([])
        elif word != "+":
            groups[-1].append("at" if word in STATUS else word)
    ports = groups[1:] or groups
    if "DIRECTION" not in groups[0] or any("at" not in port or not {"LAYER", "POLYGON", "VIA"} & set(port)
                                           for port in ports):
        raise DefError(f"pin {name} has no direction, shape or placement")
    design["pins"][name] = groups[0] + [word for port in sorted(groups[1:]) for word in ["PORT"] + port]


def add_component(design, name, words):
    if words and words[0].startswith(MACRO_PREFIX):
        words = points(words)
        index = next((k for k, word in enumerate(words) if word in STATUS), None)
        design["macros"][name] = [words[0]] + (["UNPLACED"] if index is None else words[index:index + 3])


def add_special(design, name, words):
    if name not in SUPPLIES:
        return
    segments, wiring = [], None
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words) and words[index + 1] in WIRING:
            wiring = words[index + 1]
            segments.append([])
        elif word == "NEW" and wiring:
            segments.append([wiring])
        elif segments:
            segments[-1].append(word)
    design["grid"][name].update(" ".join(points(segment)) for segment in segments)


HANDLERS = {
    "VIAS": lambda design, name, words: design["vias"].update({name: points(words)}),
    "PINS": add_pin,
    "COMPONENTS": add_component,
    "SPECIALNETS": add_special,
}


def read_def(path):
    design = {"units": None, "die": None, "vias": {}, "pins": {}, "macros": {},
              "grid": {net: Counter() for net in SUPPLIES}}
    counts, section, statement, ended = {}, None, [], False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if section in SKIPPED:
                if line.startswith("END") and line.split()[:2] == ["END", section]:
                    section = None
                continue
            tokens = line.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] in KEPT:
                    counts[tokens[0]] = [int(tokens[1]), 0]
                if tokens[0] in KEPT | SKIPPED:
                    section = tokens[0]
                elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = tokens[3]
                elif tokens[0] == "DIEAREA":
                    design["die"] = points(tokens[1:tokens.index(";")])
                elif tokens[:2] == ["END", "DESIGN"]:
                    ended = True
            elif tokens[:2] == ["END", section]:
                if statement:
                    raise DefError(f"line {number}: unfinished statement at END {section}")
                section = None
            else:
                for token in tokens:
                    if token != ";":
                        statement.append(token)
                        continue
                    if len(statement) < 2 or statement[0] != "-":
                        raise DefError(f"line {number}: {section} statement without '- name'")
                    counts[section][1] += 1
                    HANDLERS[section](design, statement[1], statement[2:])
                    statement = []

    # completeness
    if section or not ended:
        raise DefError(f"file ends inside {section}" if section else "no END DESIGN")
    for key in ("PINS", "COMPONENTS", "SPECIALNETS"):
        if key not in counts:
            raise DefError(f"no {key} section")
    for key, (declared, found) in counts.items():
        if declared != found:
            raise DefError(f"{key} declares {declared} items and holds {found}")
    if design["units"] is None or design["die"] is None:
        raise DefError("no UNITS or DIEAREA")
    return design


def change(old, new):
    start = next((k for k, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
    return " -> ".join(" ".join(words[max(start - 1, 0):start + 4]) or "nothing" for words in (old, new))


def report(label, reference_count, layout_count, problems, required=True, total=0):
    if required and reference_count == 0:
        problems = ["reference has none"] + problems
    count = max(total, len(problems))
    status = f"{count} difference{'s' if count > 1 else ''}" if problems else "same"
    lines.append(f"{label}: {reference_count} in reference, {layout_count} in layout, {status}")
    lines.extend("  " + problem for problem in problems[:SHOWN])
    results.append(not problems)


def compare_named(label, reference, layout, required=True):
    problems = []
    for name in sorted(reference.keys() | layout.keys()):
        if name not in layout:
            problems.append(f"{name}: missing")
        elif name not in reference:
            problems.append(f"{name}: extra")
        elif reference[name] != layout[name]:
            problems.append(f"{name}: {change(reference[name], layout[name])}")
    report(label, len(reference), len(layout), problems, required)


def compare(reference, layout):
    compare_named("units", {"DISTANCE MICRONS": [reference["units"]]}, {"DISTANCE MICRONS": [layout["units"]]})
    compare_named("die area", {"DIEAREA": reference["die"]}, {"DIEAREA": layout["die"]})
    compare_named("pins", reference["pins"], layout["pins"])
    compare_named("macros", reference["macros"], layout["macros"])

    # grid as a multiset of wires and vias, since statement order is free
    for net in SUPPLIES:
        before, after = reference["grid"][net], layout["grid"][net]
        missing = sorted((before - after).elements())
        extra = sorted((after - before).elements())
        problems = [f"missing {item}" for item in missing[:SHOWN // 2]] + [f"extra {item}" for item in extra[:SHOWN // 2]]
        report(f"grid {net}", sum(before.values()), sum(after.values()), problems, total=len(missing) + len(extra))

    # via definitions that the reference grid uses
    used = {item.split()[-1] for net in SUPPLIES for item in reference["grid"][net]}
    vias = {name: words for name, words in reference["vias"].items() if name in used}
    compare_named("grid vias", vias, {name: words for name, words in layout["vias"].items() if name in vias},
                  required=False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    designs = {}
    try:
        for role in ("reference", "layout"):
            designs[role] = read_def(getattr(args, role))
    except (OSError, UnicodeDecodeError, ValueError, IndexError, DefError) as error:
        lines.append(f"{role}: cannot read, {type(error).__name__}: {error}")
        results.append(False)
    else:
        compare(designs["reference"], designs["layout"])
    passed = bool(results) and all(results)
    lines.append(f"abstract-check: {'PASS' if passed else 'FAIL'}")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as output:
            output.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
