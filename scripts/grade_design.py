#!/usr/bin/env python3
"""Write the design description of one speed grade.

    grade_design.py IN.json GRADE OUT.json

Copies IN.json with the sclk period and target set to the grade's functional
period, which it reads from the speed-grade table of constraints/tcs.sdc (the
one place that the period is set). The bench and the workload run then clock
sclk at that period. Fails when the table or the grade is missing.
"""
import json
import re
import sys

SDC = "constraints/tcs.sdc"


def grade_period_ns(grade):
    with open(SDC) as sdc:
        text = sdc.read()
    found = re.findall(r"^set sclk_grades \{([0-9 ]+)\}\s*$", text, re.M)
    if len(found) != 1:
        sys.exit(f"{SDC}: expected one line 'set sclk_grades {{...}}', found {len(found)}")
    words = found[0].split()
    if len(words) % 2:
        sys.exit(f"{SDC}: the speed-grade table has an odd number of words")
    table = dict(zip(words[0::2], words[1::2]))
    if grade not in table:
        sys.exit(f"{SDC}: no speed grade {grade} (grades: {' '.join(table)})")
    return int(table[grade]) / 1000.0


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, grade, target = sys.argv[1:]
    period = grade_period_ns(grade)
    with open(source) as f:
        design = json.load(f)
    clocks = [c for c in design["clocks"] if c["port"] == "sclk"]
    if len(clocks) != 1:
        sys.exit(f"{source}: expected one sclk clock, found {len(clocks)}")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    with open(target, "w") as f:
        json.dump(design, f, indent=2)
        f.write("\n")
    print(f"{target}: sclk at {period} ns (grade {grade})")


if __name__ == "__main__":
    main()
