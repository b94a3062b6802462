"""Copy an SDF with one fault at one flop of a scan chain, for the timed scan
simulation's own test: bad_sdf.py SDF CHAINS CHAIN INDEX FAULT OUT

slow   the wire into the flop's scan input takes 12 ns, past the 10 ns period
setup  the flop's setup limits on its scan input are 10 ns, the whole period
hold   the flop's hold limits on its scan input are 2 ns
late   the wire into the chain's scan_out port takes 7 ns more, so the port
       settles after the output budget's valid point but inside the period"""

import re
import sys

sdf, chain_file, chain, index, fault, out = sys.argv[1:7]
chain, index = int(chain), int(index)

chains = {}
current = None
for line in open(chain_file):
    fields = line.split()
    if fields[0] == "chain":
        current = int(fields[1])
        chains[current] = []
    else:
        # the list escapes brackets as Tcl does
        chains[current].append(fields[0].replace("\\", ""))

victim = chains[chain][index]
# SDF escapes every character of a name that is not a letter, digit or underscore
escaped = re.sub(r"([^A-Za-z0-9_])", r"\\\1", victim)
triple = re.compile(r"\([-0-9.]*::[-0-9.]*\)")


def limit(value):
    return f"({value}::{value})"


changed = 0
in_victim = False
with open(sdf) as source, open(out, "w") as target:
    for line in source:
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            in_victim = stripped == f"(INSTANCE {escaped})"
        if fault == "slow" and stripped.startswith("(INTERCONNECT") and stripped.split()[2] == f"{escaped}/SI":
            line = triple.sub(limit(12000), line)
            changed += 1
        elif fault == "late" and stripped.startswith("(INTERCONNECT") and stripped.split()[2] == f"scan_out[{chain}]":
            line = triple.sub(lambda match: limit(float(match.group(0)[1:].split("::")[1][:-1]) + 7000), line)
            changed += 1
        elif fault in ("setup", "hold") and in_victim and re.match(rf"\({fault.upper()} \((COND \S+ \()?(pos|neg)edge SI\)", stripped):
            line = triple.sub(limit(10000 if fault == "setup" else 2000), line)
            changed += 1
        target.write(line)

if changed == 0:
    sys.exit(f"no {fault} entry of {victim} found in {sdf}")
where = f"scan_out[{chain}]" if fault == "late" else victim
print(f"chain {chain}: {fault} fault at {where}, {changed} SDF entries changed")
