#!/usr/bin/env python3
"""Holds a block's timing views to the order of their corners.

Each mode has one Liberty view a corner (flow/views.mk). A view written in a session that held several corners'
Liberty gets the slow corner's delays at the fast corner, which hides hold misses at the level above. Every delay
table (clock to output, clock insertion, combinational arcs) of a mode must therefore fall strictly from the slow
view to the typical one and from the typical one to the fast one, entry by entry, and the three views must hold the
same arcs. Constraint tables (setup, hold) are not compared: a hold requirement may grow at the fast corner.

Usage: view_corners.py VIEW_DIR BLOCK [MODE ...]
A missing view, an arc in one view only, a table of another size or an unparsed value fails the check.
"""
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TYPES = ("setup_rising", "setup_falling", "hold_rising", "hold_falling",
                    "recovery_rising", "recovery_falling", "removal_rising", "removal_falling")


class ViewError(Exception):
    pass


def groups(text, keyword):
    """Yields (argument, body) of each 'keyword(argument) { body }' group at any depth."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise ViewError("unbalanced braces after %s(%s)" % (keyword, match.group(1)))
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else ""


def delay_arcs(path):
    """Maps (pin, related pin, timing type, table) to the table's values."""
    if not path.is_file() or path.stat().st_size == 0:
        raise ViewError("%s is missing or empty" % path)
    text = path.read_text()
    arcs = {}
    for pin, pin_body in groups(text, "pin"):
        for _, timing_body in groups(pin_body, "timing"):
            timing_type = attribute(timing_body, "timing_type") or "combinational"
            if timing_type in CONSTRAINT_TYPES:
                continue
            related = attribute(timing_body, "related_pin")
            for table in DELAY_TABLES:
                for _, table_body in groups(timing_body, table):
                    values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                    if values is None:
                        raise ViewError("%s: %s %s %s has no values" % (path.name, pin, timing_type, table))
                    numbers = []
                    for field in re.findall(r"\"([^\"]*)\"", values.group(1)):
                        for item in field.split(","):
                            try:
                                numbers.append(float(item))
                            except ValueError:
                                raise ViewError("%s: %s %s %s: unparsed value '%s'" % (
                                    path.name, pin, timing_type, table, item.strip()))
                    key = (pin, related, timing_type, table)
                    if key in arcs:
                        raise ViewError("%s: arc %s given twice" % (path.name, " ".join(key)))
                    arcs[key] = numbers
    if not arcs:
        raise ViewError("%s holds no delay arc" % path.name)
    return arcs


def check_mode(view_dir, block, mode):
    views = {corner: delay_arcs(view_dir / ("%s_%s_%s.lib" % (block, mode, corner))) for corner in CORNERS}
    problems = []
    for corner in CORNERS[1:]:
        if set(views[corner]) != set(views["slow"]):
            only = sorted(set(views[corner]) ^ set(views["slow"]))
            problems.append("%s: the %s and slow views hold different arcs (%d, first %s)" % (
                mode, corner, len(only), " ".join(only[0])))
    if problems:
        return problems, 0
    for key, slow in views["slow"].items():
        typ, fast = views["typ"][key], views["fast"][key]
        if not len(slow) == len(typ) == len(fast):
            problems.append("%s: %s: tables of %d, %d and %d entries" % (
                mode, " ".join(key), len(slow), len(typ), len(fast)))
            continue
        for index, (s, t, f) in enumerate(zip(slow, typ, fast)):
            if not s > t > f:
                problems.append("%s: %s entry %d: slow %.5f, typ %.5f, fast %.5f" % (
                    mode, " ".join(key), index, s, t, f))
                break
    return problems, len(views["slow"])


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[-2])
        return 2
    view_dir, block, modes = Path(argv[1]), argv[2], argv[3:] or ["func", "shift"]
    failed = False
    for mode in modes:
        try:
            problems, count = check_mode(view_dir, block, mode)
        except ViewError as error:
            print("view corners: %s: %s" % (mode, error))
            failed = True
            continue
        for line in problems[:20]:
            print("view corners: %s" % line)
        if len(problems) > 20:
            print("view corners: and %d more" % (len(problems) - 20))
        if problems:
            failed = True
        else:
            print("view corners: %s: %d delay tables fall from slow to typ to fast" % (mode, count))
    print("VIEW CORNERS %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
