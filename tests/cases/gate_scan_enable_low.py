#!/usr/bin/env python3
"""Bad input for the scan flush: one flop of sack_bank has its scan enable tied low.

The chain still traces through the flop's SI pin, so only the simulation can
see that the flop loads its functional input while the chain shifts.
"""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

instance = re.compile(r"(\\fill_data_pin\[6\]_reg\s*\([^;]*?\.SE\()([^)]*)(\))", re.DOTALL)
text, count = instance.subn(r"\g<1>1'b0\3", text)
if count != 1:
    sys.exit(f"{source}: fill_data_pin[6]_reg with an SE pin found {count} times")

with open(target, "w") as handle:
    handle.write(text)
