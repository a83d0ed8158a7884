#!/usr/bin/env python3
"""Tests of the project's antenna checks on small inputs.

- scripts/antenna_gds.py on three one-inverter layouts (tests/antenna/fixture.py): a 400 um Metal1 wire on the input
  must fail every cumulative level at a ratio of about 414; with a diode joined on Metal1 it must pass; with the diode
  joined only through Metal2 it must fail at Metal1, which the kit's own deck passes. A missing GDS must fail.
- flow/macro_diodes.tcl on a synthetic database with one SRAM (tests/antenna/diodes.tcl).

    run.py --work DIR
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "antenna_gds.py"
FIXTURE = ROOT / "tests" / "antenna" / "fixture.py"


def run(command, log):
    with open(log, "w") as out:
        return subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    failures = []

    def judge(name, ok, detail):
        print("antenna test %-34s %s  %s" % (name, "PASS" if ok else "FAIL", detail))
        if not ok:
            failures.append(name)

    for mode, name in (("0", "bare"), ("1", "diode"), ("late", "late")):
        status = run(["klayout", "-b", "-r", str(FIXTURE), "-rd", "out=%s" % (work / (name + ".gds")),
                      "-rd", "diode=%s" % mode], work / ("%s_fixture.log" % name))
        if status != 0 or not (work / (name + ".gds")).is_file():
            judge("fixture " + name, False, "KLayout exited with %d (%s)" % (status, work / ("%s_fixture.log" % name)))
    if failures:
        print("antenna test: FAIL, fixtures could not be made")
        return 1

    def check(name):
        log = work / ("%s_check.log" % name)
        status = run([sys.executable, str(CHECK), str(work / (name + ".gds")), "antenna_fixture", str(work / name)], log)
        items = (work / name / "antenna_items.txt")
        listing = items.read_text() if items.is_file() else ""
        return status, log.read_text(), listing

    status, log, listing = check("bare")
    ratios = [float(r) for r in re.findall(r"ratio (\S+)", listing)]
    levels = set(re.findall(r"^Ant\.b_(\w+)", listing, re.M))
    judge("wire without diode fails", status == 1 and len(levels) == 7 and ratios and 400 < min(ratios) < 430,
          "exit %d, %d levels, ratios %s" % (status, len(levels), sorted(set(ratios))))

    status, log, listing = check("diode")
    judge("diode joined on Metal1 passes", status == 0 and "PASS" in log, "exit %d: %s" % (status, log.strip()[-80:]))

    status, log, listing = check("late")
    judge("diode joined on Metal2 fails", status == 1 and "Ant.b_Metal1 ratio" in listing,
          "exit %d, %s" % (status, listing.splitlines()[0] if listing else "no items"))

    deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    kit_report = work / "late_kit.lyrdb"
    status = run(["klayout", "-b", "-r", str(deck), "-rd", "input=%s" % (work / "late.gds"),
                  "-rd", "topcell=antenna_fixture", "-rd", "report=%s" % kit_report], work / "late_kit.log")
    kit_items = kit_report.read_text().count("<item>") if kit_report.is_file() else -1
    judge("kit's deck passes the late diode", status == 0 and kit_items == 0,
          "exit %d, %d items: the reason for the stricter copy" % (status, kit_items))

    status = run([sys.executable, str(CHECK), str(work / "missing.gds"), "antenna_fixture", str(work / "missing")],
                 work / "missing_check.log")
    judge("missing GDS fails", status != 0, "exit %d" % status)

    status = run(["openroad", "-exit", "-no_init", "tests/antenna/diodes.tcl"], work / "diodes.log")
    text = (work / "diodes.log").read_text()
    cases = re.findall(r"^diodes .*$", text, re.M)
    for line in cases:
        print("antenna test %s" % line)
    judge("macro diode procedures", status == 0 and "diodes: PASS" in text and len(cases) == 9,
          "exit %d, %d cases (%s)" % (status, len(cases), work / "diodes.log"))

    if failures:
        print("antenna test: FAIL, %d of the cases" % len(failures))
        return 1
    print("antenna test: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
