#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COMPARE = ROOT / "scripts" / "compare_pins.py"
PIN_LIST = ROOT / "scripts" / "pin_list.py"
METAL2_PITCH_UM = 0.48

# SYNTHETIC BLOCK
# Revision A's outline in database units, with pins on every edge that the comparison treats differently.
UNITS = 1000
DIE_HEIGHT = 1640000
REVISION_A_WIDTH = 4280000
REVISION_B_WIDTH = 3815000


def pin_text(name, direction, layer, box, x, y, use="SIGNAL"):
    return ("    - %s + NET %s + DIRECTION %s + USE %s\n"
            "      + PORT\n"
            "        + LAYER %s ( %d %d ) ( %d %d )\n"
            "        + FIXED ( %d %d ) N ;\n" % (name, name, direction, use, layer, *box, x, y))


def supply_text(name, use, width):
    stripes = ["        + LAYER TopMetal1 ( %d -800000 ) ( %d 800000 )\n" % (x - 1100, x + 1100)
               for x in range(60000, width - 40000, 75600)]
    return ("    - %s + NET %s + SPECIAL + DIRECTION INOUT + USE %s\n"
            "      + PORT\n%s"
            "        + FIXED ( 0 820000 ) N ;\n" % (name, name, use, "".join(stripes)))


def block_def(width):
    pins = []
    for bit in range(4):
        pins.append(pin_text("ahb_haddr[%d]" % bit, "INPUT", "Metal2", (-150, -500, 150, 500), 94080 + 8640 * bit, 500))
    for bit in range(3):
        pins.append(pin_text("tune_word[%d]" % bit, "OUTPUT", "Metal2", (-150, -500, 150, 500), 1100160 + 4800 * bit, 500))
    pins.append(pin_text("clk_core", "INPUT", "Metal2", (-150, -500, 150, 500), 1900320, DIE_HEIGHT - 500))
    pins.append(pin_text("scan_en", "INPUT", "Metal2", (-150, -500, 150, 500), 960000, DIE_HEIGHT - 500))
    pins.append(pin_text("irq", "OUTPUT", "Metal3", (-500, -150, 500, 150), 500, 60480))
    pins.append(pin_text("east_probe", "INPUT", "Metal3", (-500, -150, 500, 150), width - 500, 820260))
    pins.append(supply_text("VDD", "POWER", width))
    pins.append(supply_text("VSS", "GROUND", width))
    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN tpscan ;\n"
            "UNITS DISTANCE MICRONS %d ;\nDIEAREA ( 0 0 ) ( %d %d ) ;\n"
            "PINS %d ;\n%sEND PINS\nEND DESIGN\n" % (UNITS, width, DIE_HEIGHT, len(pins), "".join(pins)))


# EDITS
# Each edit works on the DEF text, so that the test does not share the comparison's parser.
def pin_blocks(text):
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    return section, re.findall(r"^    - .*?;\n", section.group(2), re.S | re.M)


def die_top(text):
    return int(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1))


def find_pin(text, side):
    """First signal pin whose single shape touches the north or south edge."""
    top = die_top(text)
    _, blocks = pin_blocks(text)
    for block in blocks:
        if "USE SIGNAL" not in block or block.count("+ LAYER") != 1:
            continue
        box = re.search(r"\+ LAYER \S+ \( \S+ (\S+) \) \( \S+ (\S+) \)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) N ;", block)
        if not box or not place:
            continue
        y = int(place.group(2))
        if (side == "north" and y + int(box.group(2)) == top) or (side == "south" and y + int(box.group(1)) == 0):
            return block
    raise SystemExit("pins test: no %s pin to edit" % side)


def move_north_pin(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = find_pin(text, "north")
    place = re.search(r"\+ (FIXED|PLACED) \( (\S+) (\S+) \)", block)
    moved = block.replace(place.group(0), "+ %s ( %d %s )" % (
        place.group(1), int(place.group(2)) + round(METAL2_PITCH_UM * units), place.group(3)))
    return text.replace(block, moved), block.split()[1]


def drop_south_pin(text):
    block = find_pin(text, "south")
    section, blocks = pin_blocks(text)
    count = "PINS %s ;" % section.group(1)
    text = text.replace(count, "PINS %d ;" % (int(section.group(1)) - 1), 1).replace(block, "", 1)
    return text, block.split()[1]


def change_north_layer(text):
    block = find_pin(text, "north")
    return text.replace(block, block.replace("+ LAYER Metal2", "+ LAYER Metal4")), block.split()[1]


def truncate(text):
    _, blocks = pin_blocks(text)
    return text[:text.index(blocks[len(blocks) // 2]) + 40], None


def narrow(text):
    if "east_probe" not in text:
        raise SystemExit("pins test: the narrower outline needs the synthetic block")
    return block_def(REVISION_B_WIDTH), None


# CASES
def run_case(work, name, base, edit, expected, pin=None, field=None):
    first = work / ("%s_first.def" % name)
    second = work / ("%s_second.def" % name)
    first.write_text(base)
    if edit == "unreadable":
        second = work / "no_such_file.def"
        second.unlink(missing_ok=True)
    else:
        text, pin_name = edit(base) if edit else (base, None)
        pin = pin or pin_name
        second.write_text(text)
    result = subprocess.run([sys.executable, str(COMPARE), str(first), str(second)], capture_output=True, text=True)
    problems = []
    if result.returncode != expected:
        problems.append("exit %d, expected %d" % (result.returncode, expected))
    if field and not re.search(r"^%s\s+\S+\s+%s\s" % (re.escape(pin), field), result.stdout, re.M):
        problems.append("no '%s' row for %s" % (field, pin))
    summary = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()
    print("%-14s %s  %s" % (name, "FAIL " + "; ".join(problems) if problems else "pass", summary))
    if problems:
        print(result.stdout + result.stderr)
    return not problems


# PIN LIST OF THE VIEWS
# scripts/pin_list.py on the synthetic block: one row a pin, the irq pin on the west edge at its box in um; and a
# truncated DEF must stop it.
def pin_list_cases(work):
    results = []
    good = work / "pin_list_block.def"
    good.write_text(block_def(REVISION_A_WIDTH))
    listing = work / "pin_list_block.tsv"
    listing.unlink(missing_ok=True)
    result = subprocess.run([sys.executable, str(PIN_LIST), str(good), str(listing)], capture_output=True, text=True)
    problems = []
    if result.returncode != 0:
        problems.append("exit %d, expected 0" % result.returncode)
    rows = listing.read_text().splitlines()[2:] if listing.exists() else []
    pins = len(re.findall(r"^    - ", good.read_text(), re.M))
    if len(rows) != pins:
        problems.append("%d rows for %d pins" % (len(rows), pins))
    if "irq\tOUTPUT\tSIGNAL\twest\tMetal3 0 60.33 1 60.63" not in rows:
        problems.append("no row 'irq OUTPUT SIGNAL west Metal3 0 60.33 1 60.63'")
    print("%-14s %s  %s" % ("pin_list", "FAIL " + "; ".join(problems) if problems else "pass", result.stdout.strip()))
    results.append(not problems)
    bad = work / "pin_list_truncated.def"
    bad.write_text(truncate(block_def(REVISION_A_WIDTH))[0])
    result = subprocess.run([sys.executable, str(PIN_LIST), str(bad), str(work / "pin_list_truncated.tsv")],
                            capture_output=True, text=True)
    ok = result.returncode == 1 and "FAIL" in result.stdout
    print("%-14s %s  %s" % ("pin_list_bad", "pass" if ok else "FAIL exit %d" % result.returncode, result.stdout.strip()))
    results.append(ok)
    return results


def main():
    parser = argparse.ArgumentParser(description="compare_pins on identical, moved and missing pins")
    parser.add_argument("--work", default=str(ROOT / "build" / "pins"), help="folder for the generated DEFs")
    parser.add_argument("--def", dest="base", help="start from this DEF instead of the synthetic block")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    base = Path(arguments.base).read_text() if arguments.base else block_def(REVISION_A_WIDTH)

    cases = [
        ("identical", None, 0, None),
        ("north_moved", move_north_pin, 1, "position"),
        ("south_missing", drop_south_pin, 1, "presence"),
        ("north_layer", change_north_layer, 1, "layer"),
        ("truncated", truncate, 2, None),
        ("unreadable", "unreadable", 2, None),
    ]
    if not arguments.base:
        cases.insert(1, ("east_moved", narrow, 0, None))
    results = [run_case(work, name, base, edit, expected, field=field) for name, edit, expected, field in cases]
    results += pin_list_cases(work)
    print("PINS TEST %s (%d of %d cases)" % ("PASS" if all(results) else "FAIL", sum(results), len(results)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
