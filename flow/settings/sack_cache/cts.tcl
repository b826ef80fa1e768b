# sack_cache clock tree

set cts_buffer BUFx12_ASAP7_75t_L
set cluster_size 20
set cluster_diameter 50
set clock_wire_layer M5

# Repair after the tree
set setup_margin 0
set hold_margin 10
set cts_repair_passes 10
set hold_buffer_percent 40

# Partition clock balance
set balanced_blocks {sack_bank}
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 15
set balance_rounds 20
