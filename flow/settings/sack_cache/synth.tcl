# sack_cache synthesis

set top sack_cache
set synth_blackboxes {sack_clock_gate sack_bank}
set synth_period 840
set scan_enable_port scan_en
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898

# The eviction port's select registers, eight copies along the word for
# each staged input (top_skid, g_registered), stay apart (see synth.tcl)
set keep_registers {*g_registered.g_copy*select_* 64}
