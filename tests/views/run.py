#!/usr/bin/env python3
"""Test of scripts/view_corners.py on small written views: one good set and each fault it must catch."""
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "view_corners.py"
BLOCK = "blk"

# Clock-to-output and insertion delays of a small block, scaled per corner as the kit's corners scale them.
SCALE = {"slow": 1.0, "typ": 0.6, "fast": 0.4}


def table(name, values):
    return ("        %s(template_1) {\n"
            "          index_1(\"0.00100, 0.09360\");\n"
            "          values(\"%s\");\n"
            "        }\n" % (name, ",".join("%.5f" % value for value in values)))


def view(corner, extra_output=False, fast_as_slow=False, bad_value=False):
    scale = SCALE["slow" if fast_as_slow else corner]
    output = table("cell_rise", [2.0 * scale, 2.3 * scale]) + table("cell_fall", [2.1 * scale, 2.4 * scale])
    if bad_value:
        output = output.replace("%.5f" % (2.3 * scale), "nan?", 1)
    pins = [
        "    pin(\"clk\") {\n      direction : input;\n      timing() {\n"
        "        timing_type : max_clock_tree_path;\n"
        "        cell_rise(scalar) {\n          values(\"%.5f\");\n        }\n      }\n    }\n" % (1.5 * scale),
        "    pin(\"d\") {\n      direction : input;\n      timing() {\n        related_pin : \"clk\";\n"
        "        timing_type : hold_rising;\n        rise_constraint(scalar) {\n"
        "          values(\"%.5f\");\n        }\n      }\n    }\n" % (0.2 / scale),
        "    pin(\"q\") {\n      direction : output;\n      timing() {\n        related_pin : \"clk\";\n"
        "        timing_type : rising_edge;\n%s      }\n    }\n" % output,
    ]
    if extra_output:
        pins.append("    pin(\"q2\") {\n      direction : output;\n      timing() {\n        related_pin : \"clk\";\n"
                    "        timing_type : rising_edge;\n%s      }\n    }\n" % output)
    return "library(%s_func_%s) {\n  cell(%s) {\n%s  }\n}\n" % (BLOCK, corner, BLOCK, "".join(pins))


def write_set(folder, **faults):
    folder.mkdir(parents=True)
    for corner in SCALE:
        options = {}
        if corner == "fast":
            options = {key: value for key, value in faults.items() if key != "drop_fast"}
        if corner == "fast" and faults.get("drop_fast"):
            continue
        (folder / ("%s_func_%s.lib" % (BLOCK, corner))).write_text(view(corner, **options))


CASES = [
    ("views written one corner a session", {}, 0),
    ("fast view with the slow delays", {"fast_as_slow": True}, 1),
    ("fast view missing", {"drop_fast": True}, 1),
    ("an arc in the fast view only", {"extra_output": True}, 1),
    ("an unparsed value in the fast view", {"bad_value": True}, 1),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/views_test")
    work = Path(parser.parse_args().work)
    shutil.rmtree(work, ignore_errors=True)
    failures = 0
    for index, (name, faults, expected) in enumerate(CASES):
        folder = work / ("case%d" % index)
        write_set(folder, **faults)
        result = subprocess.run([sys.executable, str(CHECK), str(folder), BLOCK, "func"],
                                capture_output=True, text=True)
        verdict = "PASS" if result.returncode == expected else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print("%s %-40s exit %d, expected %d" % (verdict, name, result.returncode, expected))
        if verdict == "FAIL":
            print(result.stdout + result.stderr)
    print("%d of %d cases as expected" % (len(CASES) - failures, len(CASES)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
