# sack_bank timing ECO on the routed database

set eco_hold_margin 10
set eco_setup_passes 10
set eco_hold_buffer_percent 20

# Rounds of hold_finish.tcl after each hold repair: a BUFx2 gives about 8
# to 10 ps at FF, as at the top.
set eco_hold_finish_rounds 8

# Capture registers with less than 3 ps of setup after the sizing in the
# SLVT scan flop of the same drive (flow/lib/capture_vt.tcl), kept where
# their outputs keep 5 ps of hold at FF before the hold repair. In the whole
# stage from run full_signoff_seven's routed database, with no margin, the
# partition's setup in sign-off went from -5.0 to -1.5 ps (trial
# bank_capture_vt).
set eco_capture_vt SL
set eco_capture_vt_hold_reserve 5
set eco_capture_vt_setup_margin 3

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
