#!/usr/bin/env python3
"""Give a spare flop, in a copy of a flat gate netlist, its register's name from synthesis.

Usage: rename_register.py NETLIST SYNTHESIZED NET=REGISTER ...

The flop whose D pin is on NET takes the name that synthesis gave the RTL
register REGISTER (such as REGISTER$_SDFF_PP0_). The equivalence checker
pairs that register by the synthesis stages among its hints, and a register
that a metal change builds from a spare flop keeps the spare's name in the
layout.
"""
import re
import sys

path, synthesized, *renames = sys.argv[1:]
text = open(path).read()
synthesized_text = open(synthesized).read()
header = re.compile(r"^(\s*\w+\s+)(\\\S+|\w+)(\s*\()([^;]*?);", re.M | re.S)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name


for rename in renames:
    net, register = rename.split("=", 1)
    names = {match.group(2).lstrip("\\") for match in header.finditer(synthesized_text)
             if re.fullmatch(re.escape(register) + r"(\$\w+)?", match.group(2).lstrip("\\"))}
    if len(names) != 1:
        sys.exit(f"{synthesized}: {len(names)} instances are named for {register}")
    name = names.pop()
    pin = re.compile(r"\.D\(\s*" + re.escape(escaped(net)) + r"\s*\)")
    found = [match for match in header.finditer(text)
             if match.group(1).strip().startswith("SDF") and pin.search(match.group(4))]
    if len(found) != 1:
        sys.exit(f"{path}: {len(found)} flops have D on {net}")
    match = found[0]
    text = text[:match.start(2)] + escaped(name) + " " + text[match.end(2):]
    print(f"{match.group(2)} renamed {name}")

open(path, "w").write(text)
