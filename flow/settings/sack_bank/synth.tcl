# sack_bank synthesis

set top sack_bank
set synth_blackboxes {sack_clock_gate}
set synth_period 840
set scan_enable_port scan_en
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898
