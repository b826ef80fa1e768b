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
# 100 passes took setup after the tree from -59.2 to -36.2 ps (run
# bank_repair_passes).
set cts_repair_passes 100

# Hold repair at FF stopped at the stock limit of 20% of the instances
# (RSZ-0060, 5,250 buffers), so the limit is doubled.
set hold_buffer_percent 40

# Clock balance after the tree (see balance_clock.tcl)
# At the partition's first tree the registers behind the lookup stage's clock
# gate were clocked at 238 ps and the meta SRAMs, beside the free leaves, at
# 310 ps, which cost the SRAM read paths 72 ps of setup (run
# bank_first_route). The gates' groups and the free leaves are moved later,
# to the 90th percentile of the groups' mean arrivals, as at the top.
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 15
set balance_rounds 24
set clock_balance_quantile 0.9

# The tree builder's dummy loads count for no group (see balance_clock.tcl).
# Gates keep moving by their registers' mean: by their latest register, the
# gates here would be clocked earlier, and their enables already bind.
set clock_balance_ignore_dummies 1

# Hold endpoints that the resizer leaves short of its margin get a buffer
# each from insert_buffer (see hold_finish.tcl), up to four rounds here.
set cts_hold_finish_rounds 4
set hold_finish_buffer BUFx2_ASAP7_75t_R
