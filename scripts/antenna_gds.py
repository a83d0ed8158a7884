#!/usr/bin/env python3
"""Antenna check of a streamed GDS, with the metal and gates inside the SRAM layouts.

The kit's KLayout antenna deck counts a net as protected at every metal level once any diffusion (a driver or a
diode) joins it at any level, and OpenROAD's check_antennas sees no metal or gate area inside an SRAM's abstract
view. This check runs a copy of the kit's deck, made at run time, in which a diffusion protects a gate only from the
metal level that joins it: at each level the ratio of that level's metal area to the gate area counts unless a
diffusion of more than 0.16 um2 is joined at that level, and the cumulative sums are judged against the kit's limit
(Ant.b, 200). The kit's deck is not changed; the copy lies in the output folder.

Every item that the deck reports fails the check. A deck that cannot be made (the kit's text no longer matches the
three edits), a KLayout run that fails, or a report that is missing or cannot be read also fails.

    antenna_gds.py GDS TOPCELL OUTDIR [--def DEF] [--threads N]

With --def, each item is named by the instance of the DEF whose outline holds the item's centre. The deck takes
all processors unless told; this check gives it --threads (default 4).
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The three edits of the deck, each with the number of times it must apply.
EDITS = [
    # The diode flag that protects every level goes; the flag is never set.
    (re.escape("area(d) > 0.16 ? 1 : 0"), "0", 1),
    # Each level's ratio is evaluated with the diffusions joined at that level ...
    (re.escape("{ var =>"), '{ "d" => diode, var =>', 1),
    # ... and counts only where none is joined.
    (re.escape("area(#{var})"), "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def make_deck(kit_deck, deck_dir, out):
    text = kit_deck.read_text()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != expected:
            raise SystemExit("antenna gds: FAIL, the kit's deck %s matched '%s' %d times, expected %d"
                             % (kit_deck, pattern, count, expected))
    # The copy reads the kit's rule values from the kit's folder.
    text, count = re.subn(r"(?m)^ *script_dir = .*$", "  script_dir = '%s'" % deck_dir, text)
    if count != 1:
        raise SystemExit("antenna gds: FAIL, the kit's deck has %d script_dir lines, expected 1" % count)
    out.write_text(text)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_components(def_path, sizes):
    """Outlines of placed components, in um."""
    text = Path(def_path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    outlines = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        outlines.append((x0, y0, x0 + width, y0 + height, name, master))
    return outlines


RATIO_OF_RULE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                 "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def item_shape(values):
    """The item's polygon or box (in um) and its named values."""
    points = []
    named = {}
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match:
            named[match.group(1)] = float(match.group(2))
        elif value.startswith(("polygon:", "box:")):
            numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[1])]
            points += list(zip(numbers[0::2], numbers[1::2]))
    return points, named


def read_report(path):
    root = ElementTree.parse(path).getroot()
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name] = category.findtext("description") or ""
    items = []
    items_node = root.find("items")
    if items_node is None:
        raise SystemExit("antenna gds: FAIL, %s has no items section" % path)
    for item in items_node.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        items.append((category, values))
    return categories, items


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("out")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / "antenna.lyrdb"
    if report.exists():
        report.unlink()
    if not Path(args.gds).is_file():
        raise SystemExit("antenna gds: FAIL, no GDS at %s" % args.gds)
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    deck_dir = Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    kit_deck = deck_dir / "antenna.drc"
    if not kit_deck.is_file():
        raise SystemExit("antenna gds: FAIL, no kit deck at %s" % kit_deck)
    deck = out / "strict_antenna.drc"
    make_deck(kit_deck, deck_dir, deck)

    command = ["klayout", "-b", "-r", str(deck), "-rd", "input=%s" % os.path.abspath(args.gds),
               "-rd", "topcell=%s" % args.topcell, "-rd", "report=%s" % report.resolve(),
               "-rd", "threads=%d" % args.threads]
    with open(out / "klayout.log", "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        raise SystemExit("antenna gds: FAIL, KLayout exited with %d (%s)" % (status, out / "klayout.log"))
    if not report.is_file():
        raise SystemExit("antenna gds: FAIL, KLayout wrote no report (%s)" % (out / "klayout.log"))
    categories, items = read_report(report)
    rules = [name for name in categories if name.startswith("Ant.b_")]
    if len(rules) != 7:
        raise SystemExit("antenna gds: FAIL, the report has %d Ant.b categories, expected 7" % len(rules))

    outlines = []
    if args.def_path:
        kit = Path(pdk_root) / "ihp-sg13g2/libs.ref"
        lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + sorted((kit / "sg13g2_sram/lef").glob("*.lef"))
        outlines = def_components(args.def_path, lef_sizes(lefs))

    counts = {}
    for category, values in items:
        counts[category] = counts.get(category, 0) + 1
    with open(out / "antenna_items.txt", "w") as listing:
        for category, values in items:
            points, named = item_shape(values)
            where = ""
            if points:
                centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                where = " gate at (%.2f, %.2f)" % centre
                holders = [o for o in outlines if o[0] <= centre[0] <= o[2] and o[1] <= centre[1] <= o[3]]
                if holders:
                    where += " in %s (%s)" % (holders[0][4], holders[0][5])
            ratio = named.get(RATIO_OF_RULE.get(category.replace("Ant.b_", ""), ""), None)
            figure = " ratio %.1f" % ratio if ratio is not None else ""
            listing.write("%s%s%s\n" % (category, figure, where))
    for category in sorted(counts):
        print("antenna gds: %s %d items" % (category, counts[category]))
    if items:
        print("antenna gds: FAIL, %d items of %d rules (%s)" % (len(items), len(counts), out / "antenna_items.txt"))
        return 1
    print("antenna gds: PASS, no item in %d categories (%s)" % (len(categories), report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
