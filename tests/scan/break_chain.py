"""Copy a netlist with one flop of a scan chain bypassed, for the scan
simulation's own test: break_chain.py NETLIST CHAINS CHAIN INDEX OUT

The flop at INDEX takes the scan input of the flop before it, so the chain
is one flop shorter than its list says."""

import re
import sys

netlist, chain_file, chain, index, out = sys.argv[1:6]
chain, index = int(chain), int(index)

chains = {}
current = None
for line in open(chain_file):
    fields = line.split()
    if fields[0] == "chain":
        current = int(fields[1])
        chains[current] = []
    else:
        # the list escapes brackets as Tcl does, the netlist as Verilog does
        chains[current].append(fields[0].replace("\\", ""))

previous, victim = chains[chain][index - 1], chains[chain][index]
text = open(netlist).read()


def instance(name):
    match = re.search(r"\s\\?" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    if match is None:
        sys.exit(f"{name} is not in {netlist}")
    return match


scan_input = re.search(r"\.SI\(([^)]*)\)", instance(previous).group(1)).group(1)
match = instance(victim)
body = re.sub(r"\.SI\([^)]*\)", f".SI({scan_input})", match.group(1))
text = text[:match.start(1)] + body + text[match.end(1):]
open(out, "w").write(text)
print(f"chain {chain}: {victim} now takes the scan input of {previous}")
