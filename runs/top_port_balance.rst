Port registers balanced to the registers' mean
==============================================

In run ``full_signoff_three`` the top's port registers broke sign-off's
port window (``fill_ready_reg`` 51.8 ps after the mean at SS, the arrival
inputs' registers 42.2 ps after it at FF), and the arrival inputs missed
hold by 54.0 ps at FF. Both sit on leaves that the clock balance moved to
its target, the 90th percentile of the groups' mean arrivals, with one
buffer each (``clkbuf_balance_127``, ``clkbuf_balance_135``). Sign-off
counts the port budgets and the window from the mean arrival at the
registers, which lies below that target, and the leaves overshot it: the
arrival inputs' leaf ended at 841.6 ps against a target of 788.3 ps at the
clock tree.

Change
------

``flow/balance_clock.tcl`` takes ``clock_balance_ports``: the registers that
capture from those input ports or launch to those output ports (found with
``get_fanout`` and ``get_fanin``, clock gates left out) put their groups out
of the first pass. Once the other groups are moved, the port groups go to
the mean arrival of all the balanced registers, and leaves inside gated
trees that clock a port register take the same target. The top lists its
core-clock data ports. The partition's ports all come through pin
registers on one tree and are left as they were.

Trial
-----

The top's clock tree and global-route stages in a scratch checkout on 4
threads, from run ``full_signoff_three``'s placed database, against that
run's own stages::

    balance: 836 port registers in 16 groups, moved to the mean after the rest
    balance: port groups to the registers' mean of 791.5 ps, 0 still short

The port window below is measured at global route on placement estimates
at SS, over the top's 10,554 registers, with the same port registers as the
balance.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``full_signoff_three``
     - trial
   * - arrival inputs' leaf (``clkbuf_leaf_1_clk_regs``) after the balance
     - 841.6 ps (target 788.3 ps)
     - 816.2 ps (mean 791.5 ps)
   * - ``fill_ready_reg``'s leaf (``clkbuf_leaf_5_clk_regs``)
     - 822.7 ps
     - 796.5 ps
   * - port registers more than 42 ps from the mean, global route
     - 21 of 836, worst +51.4 ps
     - 0 of 836, worst +25.4 ps
   * - worst setup, global route
     - -43.6 ps (spare entries' gate enable), TNS -159 ps
     - -43.0 ps (``fill_ready_reg``), TNS -165 ps
   * - worst hold, global route
     - -62.0 ps (arrival inputs), TNS -3,431 ps
     - -54.4 ps (arrival inputs), TNS -3,617 ps
   * - hold buffers, clock tree and global route
     - 2,952 and 1,146
     - 2,854 and 1,132

The window closes with room, and the arrival inputs gain 7.6 ps of hold.
``fill_ready_reg`` now heads the setup list: its data comes from the
``fill_valid`` port through a wire buffer of 90 ps, and the earlier clock
takes the slack it had from the late leaf. The trial was not routed or
signed off, and the partitions' fill data registers at the top, which the
project's own port window check also reads, are not port registers of the
top and were not moved.
