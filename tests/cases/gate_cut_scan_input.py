#!/usr/bin/env python3
"""Bad input for the scan flush: the scan input of one flop of sack_bank is cut."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# The flop's SI moves to a net that nothing drives
instance = re.compile(r"(\\fill_data_pin\[7\]_reg\s*\([^;]*?\.SI\()([^)]*)(\))", re.DOTALL)
text, count = instance.subn(r"\1gate_test_cut\3", text)
if count != 1:
    sys.exit(f"{source}: fill_data_pin[7]_reg with an SI pin found {count} times")

with open(target, "w") as handle:
    handle.write(text)
