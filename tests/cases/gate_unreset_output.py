#!/usr/bin/env python3
"""Bad input for the four-state reset check: init_done of sack_bank comes from a flop without reset.

The flop loads its own inverted output, so it never leaves the unknown state.
"""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# The cell that drove the port now drives a net of its own
text, count = re.subn(r"\.(Y|QN)\(init_done\)", r".\1(gate_test_spare)", text)
if count != 1:
    sys.exit(f"{source}: driver of init_done found {count} times")

flop = """ SDFHx1_ASAP7_75t_L gate_test_unreset (.CLK(clk),
    .QN(init_done),
    .D(init_done),
    .SE(1'b0),
    .SI(1'b0));
endmodule"""
text, count = re.subn(r"^endmodule", lambda match: flop, text, count=1, flags=re.MULTILINE)
if count != 1:
    sys.exit(f"{source}: no endmodule")

with open(target, "w") as handle:
    handle.write(text)
