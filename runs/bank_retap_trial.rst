Partition trial: a later leaf instead of a clock buffer
=======================================================

``make signoff-bank`` ran in a clone of commit b3325ab from 03:36 on
2026-12-24, with run ``full_signoff_five``'s partition folder copied in, so
that make redid the partition from its ECO stage on (the only changed
inputs), on 8 threads. It was stopped once the views were written, before
sign-off: the stage's own final timing had already answered the question.
Commit ac4cc76 reverts the change.

Change tried
------------

In the ECO stage's later clocks (``flow/lib/setup_skew.tcl``), a register
whose launch or hold room is too small for a BUFx2 moved its clock pin to
another leaf of its own tree within 30 um, clocked later by at least its
miss and at most its room less the reserves; and every endpoint under 2 ps
of setup slack was taken instead of every endpoint under 0 ps, since
sign-off read the worst endpoints about 1 ps worse than the stage.

Result
------

The stage put 48 clock buffers (20 in run ``full_signoff_five``) and moved
seven clock pins, among them::

    setup_skew: b2_window\[5\]_reg/CLK from clknet_leaf_11_u_lookup.data_clk to clknet_leaf_6_u_lookup.data_clk, 2.7 ps later
    setup_skew: b3_base\[23\]_reg/CLK from clknet_leaf_14_u_advance.data_clk to clknet_leaf_19_u_advance.data_clk, 5.1 ps later
    setup_skew: b2_window\[118\]_reg/CLK from clknet_leaf_10_u_lookup.data_clk to clknet_skew_287365, 2.7 ps later
    setup_skew: b2_window\[86\]_reg/CLK from clknet_leaf_7_u_lookup.data_clk to clknet_skew_287365, 7.4 ps later

The final stage's timing (slow corner for setup, fast for hold)::

    run full_signoff_five:  worst slack max -4.96   tns max -6.97     worst slack min 9.60
    this trial:             worst slack max -33.66  tns max -1239.98  worst slack min -8.92

The worst path runs from ``b2_window[118]_reg`` into ``b3_count[6]_reg``.
Two of the moved pins went onto ``clknet_skew_287365``, the net of a BUFx2
that the same stage had put in front of ``b2_length[4]_reg``: the step was
read from that register's arrival before the two loads were added, and with
them the net's slew reached 75.7 ps and its registers were clocked at
379.8 ps, so ``b2_window[118]``'s launched paths lost far more than the
2.7 ps read. The 2 ps target also gave 28 more registers a BUFx2 whose
delay was taken as 24 ps against their launch room; the B3 registers that
those registers feed then miss (``b3_window[8]`` -30.2 ps). Hold at the
moved ``b2_window[86]_reg`` reads -2.1 ps at its scan input.

What it says
------------

A later leaf has to be a tree leaf whose arrival the added load does not
move (not a skew buffer's net), read again after the move, and the 2 ps
target needs each buffer's real delay rather than 24 ps. Neither was tried
further here; the partition stays at run ``full_signoff_five``'s database
(-5.0 ps in sign-off).
