# sack_bank timing ECO on the routed database

set eco_hold_margin 10
set eco_setup_passes 10
set eco_hold_buffer_percent 20

# Rounds of hold_finish.tcl after each hold repair: a BUFx2 gives about 8
# to 10 ps at FF, as at the top.
set eco_hold_finish_rounds 8
