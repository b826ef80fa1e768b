# sack_bank timing ECO on the routed database

set eco_hold_margin 10
set eco_setup_passes 10
set eco_hold_buffer_percent 20

# Rounds of hold_finish.tcl after each hold repair: a BUFx2 gives about 8
# to 10 ps at FF, as at the top.
set eco_hold_finish_rounds 8

# Later clocks for the registers whose inputs still miss setup after the
# sizing (flow/lib/setup_skew.tcl): the B2 capture registers of the meta
# SRAMs' reads mostly launch with 30 ps of room and more (run
# full_signoff_four).
# A BUFx2 on b2_duplicate_reg's clock pin moved its setup from -29.8 to
# -6.0 ps at SS, 23.8 ps (run bank_setup_skew); its delay at FF was not
# read, and 15 ps is taken as its cost there, above the 8 to 10 ps that
# the hold buffers above give.
set eco_skew_rounds 3
set eco_skew_buffer BUFx2_ASAP7_75t_R
set eco_skew_delay_slow 24
set eco_skew_delay_fast 15
set eco_skew_setup_reserve 3
set eco_skew_hold_reserve 10

# Registers with too little room for a buffer take a later leaf of their own
# tree within this many um instead, and endpoints are brought to 2 ps of
# setup slack, since sign-off read the partition's worst endpoints about
# 1 ps worse than this stage (flow/lib/setup_skew.tcl; run
# full_signoff_five: b2_window[86] -5.4 ps here, -5.0 ps in sign-off, and
# b3_base[23] passing here, -0.9 ps in sign-off)
set skew_retap_radius 30
set eco_skew_target 2
