#!/usr/bin/env python3
# ===========================================================================
# check_antenna.py  Strict antenna deck and the check of its report
# ===========================================================================
#
# The kit's antenna deck flags a gate's net as protected when a diode of
# more than 0.16 um2 lies anywhere on the net, even where only a layer
# above the one checked joins the diode to the gate. During manufacture the
# lower layer is etched before that join exists. The copy made here counts
# a diode only where the layers up to the checked one join it to the gate:
# the ratio of a net whose diode is not yet joined is kept, and of one
# whose diode is joined is zero.
#
#   check_antenna.py deck KIT_DECK COPY
#       writes the strict copy; fails unless each of the three edits
#       matches exactly once.
#   check_antenna.py report [--limit L] LYRDB
#       lists every marker of the copy's report; fails on a missing or
#       unreadable report, a report without the deck's categories, any
#       marker other than a cumulative metal ratio (Ant.b), and a
#       cumulative ratio above L.
#   check_antenna.py points LYRDB OUT
#       writes one line "x y" in um for each marked gate shape, after a
#       header that gives their count, for the ECO's diodes; fails as
#       report does on a report that can't be read.

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# (what it changes, pattern, replacement)
EDITS = [
    ("diode presence is never taken on trust",
     r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("each layer's ratio sees the diodes joined so far",
     r"\{ var =>", '{ "d" => diode, var =>'),
    ("a joined diode of more than 0.16 um2 zeroes the ratio",
     r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]

# The copy lies elsewhere, so its own folder no longer finds the kit's
# technology files.
SCRIPT_DIR = re.compile(r"^( *)script_dir = .*$", re.M)

# Categories that a report of this deck must hold
REQUIRED_CATEGORIES = ["Ant.a", "Ant.c", "Ant.b_Metal1", "Ant.b_TopMetal1"]


def write_deck(source, target):
    with open(source) as stream:
        text = stream.read()
    for what, pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda _match, r=replacement: r, text)
        if count != 1:
            raise SystemExit(f"FAIL  deck: '{pattern}' ({what}) matched {count} times in {source}, not once")
    folder = source.rsplit("/", 1)[0]
    text, count = SCRIPT_DIR.subn(lambda match: f"{match.group(1)}script_dir = '{folder}'", text)
    if count != 1:
        raise SystemExit(f"FAIL  deck: script_dir is set {count} times in {source}, not once")
    with open(target, "w") as stream:
        stream.write(text)
    print(f"PASS  deck: {target} written from {source} with {len(EDITS)} edits")


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise SystemExit(f"FAIL  report: {path} cannot be read: {error}")
    categories = {element.findtext("name").strip("'") for element in root.iter("category")
                  if element.findtext("name") is not None}
    missing = [name for name in REQUIRED_CATEGORIES if name not in categories]
    if missing:
        raise SystemExit(f"FAIL  report: {path} lacks the categories {missing}; not a report of the antenna deck")
    items = root.find("items")
    if items is None:
        raise SystemExit(f"FAIL  report: {path} has no items section")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = item.find("values")
        texts = [value.text or "" for value in values.findall("value")] if values is not None else []
        box = None
        tags = {}
        for text in texts:
            match = re.match(r"polygon: \(([-\d.]+),([-\d.]+);", text) or re.match(r"box: \(([-\d.]+),([-\d.]+);", text)
            if match and box is None:
                box = (float(match.group(1)), float(match.group(2)))
                continue
            match = re.match(r"\[#(\w+)\] float: ([-\d.eE+]+)$", text)
            if match:
                tags[match.group(1)] = float(match.group(2))
                continue
            raise SystemExit(f"FAIL  report: unparsed value '{text}' of a {category} marker")
        if not category or box is None:
            raise SystemExit(f"FAIL  report: a marker without category or place in {path}")
        markers.append((category, box, tags))
    return markers


def check_report(path, limit):
    # One line for each marked gate shape, with every layer that marks it
    gates = {}
    for category, box, tags in read_report(path):
        gate = gates.setdefault(box, {"categories": [], "tags": {}})
        gate["categories"].append(category)
        for name, value in tags.items():
            gate["tags"][name] = max(value, gate["tags"].get(name, value))
    failed = 0
    tolerated = 0
    for (x, y), gate in sorted(gates.items()):
        tags = gate["tags"]
        cumulative = max((value for name, value in tags.items() if name.startswith("sum_")), default=None)
        only_metal = all(category.startswith("Ant.b_") for category in gate["categories"])
        if only_metal and cumulative is not None and cumulative <= limit:
            verdict = "TOLERATED"
            tolerated += 1
        else:
            verdict = "FAIL"
            failed += 1
        ratio = f"cumulative ratio {cumulative:.1f}" if cumulative is not None else \
            "ratios " + ", ".join(f"{name} {value:.1f}" for name, value in sorted(tags.items()))
        print(f"{verdict:9s} gate at ({x:.2f}, {y:.2f}) um: {ratio} ({', '.join(gate['categories'])})")
    summary = f"{len(gates)} gate shapes marked, {tolerated} within a cumulative ratio of {limit:g}, {failed} failing"
    if failed:
        print(f"FAIL  antenna: {summary}")
        return 1
    print(f"PASS  antenna: {summary}")
    return 0


def write_points(path, target):
    gates = sorted({box for _category, box, _tags in read_report(path)})
    with open(target, "w") as stream:
        stream.write(f"# {len(gates)} gate shapes marked in {path}\n")
        for x, y in gates:
            stream.write(f"{x:.3f} {y:.3f}\n")
    print(f"PASS  points: {len(gates)} gate shapes written to {target}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    deck = commands.add_parser("deck")
    deck.add_argument("source")
    deck.add_argument("target")
    report = commands.add_parser("report")
    report.add_argument("--limit", type=float, default=200.0)
    report.add_argument("lyrdb")
    points = commands.add_parser("points")
    points.add_argument("lyrdb")
    points.add_argument("target")
    arguments = parser.parse_args()
    if arguments.command == "deck":
        write_deck(arguments.source, arguments.target)
        return 0
    if arguments.command == "points":
        return write_points(arguments.lyrdb, arguments.target)
    return check_report(arguments.lyrdb, arguments.limit)


if __name__ == "__main__":
    sys.exit(main())
