# sack_cache timing ECO on the routed database

set eco_hold_margin 10
set eco_setup_passes 10
set eco_hold_buffer_percent 20

# Late clock gates onto earlier taps (see flow/lib/clock_advance.tcl). A
# trial on the routed database of run top_fourth_run moved ten gates and
# took the registers' arrivals from 754-929 to 754-829 ps at the slow
# corner, and hold at FF from -148.9 to -35.6 ps before any hold buffer
# (new nets on placement estimates); the branches that it left empty lost
# 12 cells, the wire buffer of the worst slew pin among them.
set advance_margin 25
set advance_radius 80
set advance_buffer BUFx12_ASAP7_75t_L
set advance_buffer_delay 22
set advance_window 25

# Slew repair with a margin of 15%: sign-off read pins up to 8.5% over the
# limit where the stage's repair had found none (see flow/eco.tcl)
set eco_slew_margin 15

# Reset inputs whose shift-mode hold the stage repairs (port and clock):
# rst_n missed hold into its synchronizer by 32.8 ps at FF in shift mode in
# the sign-off of run top_eco_two (see flow/eco.tcl). hresetn has its hold
# check in the functional constraints.
set eco_shift_hold_inputs {rst_n clk}

# Rounds of hold_finish.tcl after each hold repair: a BUFx2 gives about 8
# to 10 ps at FF, and rst_n in shift mode needs about 47 ps with the margin.
set eco_hold_finish_rounds 8
