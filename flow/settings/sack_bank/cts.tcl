# sack_bank clock tree

set cts_buffer BUFx12_ASAP7_75t_L
set cluster_size 20
set cluster_diameter 50

# Clock wires are estimated on M5 (19 ohm/um) instead of the kit's
# 51 ohm/um, which would overstate the tree's insertion delay.
set clock_wire_layer M5

# Repair after the tree
# The hold margin covers the few ps by which flat timing at the top reads
# hold inside a partition worse than the partition alone.
set setup_margin 0
set hold_margin 10
set cts_repair_passes 10

# Hold repair at FF stopped at the stock limit of 20% of the instances
# (RSZ-0060, 5,250 buffers), so the limit is doubled.
set hold_buffer_percent 40
