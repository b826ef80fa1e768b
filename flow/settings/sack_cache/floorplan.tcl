# sack_cache floorplan

# Outline
# Two rows of four partitions face each other across the spine. The spine's
# height comes from its busiest cut. The first global route of a 30 um spine
# overflowed east of the centre, where about 1,360 routes crossed a cut with
# room for about 1,110 (37 per um on M2, M4 and M6 after the global router's
# adjustments), because three eviction streams and the spine's own wiring meet
# there. 42 um leaves 14% over that count. The north strip holds the fill and
# eviction port registers and the south strip the AHB-Lite and scan ports.
set core_margin 1.08
set channel 12.0
set spine 42.0
set north_strip 8.0
set south_strip 8.0
set side_strip 2.16
set macro_halo 1.08

# Channels take buffers and routes, not logic, so the placer may fill only
# a fifth of them.
set channel_density 0.2

# Hardened blocks
set block_lefs {build/sack_bank/sack_bank.lef}
set block_libs {build/sack_bank/sack_bank_SS.lib}

# Pins
# Arrivals and events enter the spine from the west, fills and evictions
# come from the north over the centre channel, AHB-Lite and scan from the
# south. The west span is set to the spine's height by the floorplan script,
# and the south span so that the scan ports, which close it, stand at the
# foot of the centre channel. Each chain ends in a top flop, and with the
# scan ports under a partition the nearest one stood 190 to 212 um away, so
# scan_out[4] missed its functional budget by 131.6 ps after placement (run
# top_second_trial). Down the channel the wire can take repeaters. The hclk
# port follows the AHB-Lite pins, so that its tree starts beside the
# AHB-Lite logic. At the end of the span it stood 60 to 90 um west of that
# logic (run top_first_signoff). fill_valid follows the data pins, beside
# fill_ready at the centre channel: at the west end of the group it stood
# 127 um west of the fill port's logic in the spine, and its wire took 170
# ps through four repeaters, so fill_ready_reg missed setup by 78.9 ps and
# u_fill.port_valid_reg by 44.6 ps at SS in a session on the global-route
# database of run full_signoff_eight, and fill_ready_reg was still the worst
# endpoint after that run's ECO sizing (-42.8 ps).
set pin_edges {
    left {
        layers {M4 M6}
        span {0.45 0.55}
        groups {
            {arr_valid arr_data* arr_credit}
            {clk rst_n}
            {evt_valid evt_data* evt_ready}
        }
    }
    top {
        layers {M5 M7}
        span {0.25 0.75}
        groups {
            {fill_data* fill_valid fill_ready}
            {evict_valid evict_data* evict_ready}
        }
    }
    bottom {
        layers {M5 M7}
        span {0.3 0.7}
        groups {
            {ahb_*}
            {hclk hresetn}
            {scan_en test_mode scan_in* scan_out*}
        }
    }
}

# Pitch of the south pins, so that the scan ports fit in the centre channel
set south_pin_pitch 0.5
