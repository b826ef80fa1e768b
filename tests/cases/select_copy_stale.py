#!/usr/bin/env python3
"""Bad input for the select register check: copy 5 of every staged skid buffer loads select_0 from the old read pointer.

The copy then selects the wrong entry for one cycle after each pop that the
merge follows with another grant to the same input.
"""

import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

load = "select_0 <= grant_next & !read_pointer_next;"
if text.count(load) != 1:
    sys.exit(f"{source}: load of select_0 found {text.count(load)} times")
text = text.replace(load, "select_0 <= grant_next & !(c == 5 ? read_pointer : read_pointer_next);")

with open(target, "w") as handle:
    handle.write(text)
