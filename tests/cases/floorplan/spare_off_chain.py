#!/usr/bin/env python3
"""Placed design with a spare flop taken off its chain and the chain closed behind it."""

import re
import sys

source, target, flop = sys.argv[1:]
text = open(source, encoding="ascii").read()
nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
statements = nets.group(1).split(";")

# find the nets on the spare flop's scan input and output
member = lambda pin: f"( {flop} {pin} )"
scan_in = next(index for index, statement in enumerate(statements) if member("SI") in statement)
scan_out = next(index for index, statement in enumerate(statements) if member("QN") in statement)

# move the loads of the flop's output to the net that fed it
loads = re.findall(r"\(\s*\S+\s+\S+\s*\)", statements[scan_out])
loads = [load for load in loads if flop not in load]
statements[scan_in] = statements[scan_in].replace(member("SI"), " ".join(loads))
for load in loads:
    statements[scan_out] = statements[scan_out].replace(load, "")

text = text[:nets.start(1)] + ";".join(statements) + text[nets.end(1):]
open(target, "w", encoding="ascii").write(text)
print(f"spare_off_chain: {flop} taken off its chain, {len(loads)} loads moved to the net before it")
