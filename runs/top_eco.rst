Top: timing ECO on the routed database of run top_fourth_run
===============================================================

The top's timing ECO stage (``flow/eco.tcl``, from ``7_route.odb`` to
``7_eco.odb``) ran twice on the routed database of run ``top_fourth_run``,
with the partition's views of run ``bank_fifth_route``. In that run the
stage had added 4,252 cells for 1,456 reported hold buffers (the hold
repair's buffers come in chains), and its route of 7,731 nets read 9,837
markers after the first pass and was stopped.

Cause of the hold and port skew misses
--------------------------------------

Sign-off's timing of run ``top_fourth_run`` (its database and SS
parasitics, read in a session of its own) gives the clock arrival of every
register of the core clock. Most groups arrived from 754 to 810 ps at SS;
the registers behind ten clock gates arrived from 844 to 924 ps:

.. list-table::
   :header-rows: 1

   * - gate
     - gate's clock pin
     - its registers (mean)
   * - ``u_evict_port.g_spare.g_entry[0]`` and ``[1]`` (north strip)
     - 798 ps
     - 924 ps
   * - ``g_evict_column[1].u_evict_merge.g_direct.u_out_gate``
     - 766 ps
     - 877 ps
   * - ``u_event_merge2.g_input[1]...g_entry[1]``
     - 765 ps
     - 859 ps
   * - ``u_evict_port.g_input[1]`` and ``[2]``, ``g_evict_column[2]``'s
       direct gate and second input's two entries
     - 722 to 729 ps
     - 848 to 854 ps
   * - ``u_event_merge2.g_direct.u_out_gate``
     - 721 ps
     - 845 ps

The tree builder hangs the gates on its macro tree and balances the gate
pins, and each gated tree adds 90 to 125 ps behind its gate. The balance
after the tree (``flow/balance_clock.tcl``) only moves groups later, so
these stayed late. The spare entries' gates are fed from a delay chain on
the spine below partition 2 (``delaybuf_58_clk`` at x = 302 um, y = 182
um), and their clock runs round the partition's east side through a wire
buffer that the route repair put in (``wire9437``, 152 ps, the worst slew
pin at 390.7 ps) to ``clkbuf_leaf_8_clk`` at the north edge. The worst
hold path (``read_pointer_reg`` on the free tree into a spare entry's
scan input, -148.9 ps at FF) and the port skew miss (116.4 ps at the
spare entries) both come from these groups.

Remedy: clock advance in the ECO stage
--------------------------------------

``flow/lib/clock_advance.tcl`` runs in the ECO stage on the routed
parasitics, before the repairs: each gate whose registers' mean arrival
lies more than 25 ps after the median of all registers gets a new
``BUFx12`` beside it, fed from the nearest net of the free tree (within
80 um) whose arrival lets the registers land on the median. A trial on
the routed database (placement estimates on the new nets) moved the ten
gates and gave, before any hold buffer::

    clock_advance: 9635 registers, 69 gates, 544 free tree nets, median arrival 796.6 ps
    clock_advance: u_evict_port.g_spare.g_entry\[0\].u_gate  registers 924.9 ps (128.3 late),
        gate 797.8 ps from clknet_leaf_8_clk onto clknet_balance_180 at 640.4 ps, 31.3 um away
    ...
    clock_advance: after, median 790.5 ps, registers from 754.2 to 828.6 ps, 0 gates still late
    worst slack min -35.64      (before: -148.90)
    tns min -3382.99            (before: -21030.01)

Run top_eco_one
---------------

Commit 11cb72c's stage without the last two changes below (clock advance,
slew repair with a 15% margin, the targeted DRT-1231 retry), through
``make sack_cache-final`` on 8 threads, detailed route on 10:

* slew repair: 31 pins found with the margin, 29 buffers (4 found without
  it in the stopped stage);
* clock advance: 10 gates;
* setup repair (sizing and threshold swaps): 35 instances; the worst
  endpoints were the flow-only paths from ``scan_en`` into the partitions
  (-71.7 ps), which the flow's constraints leave free;
* hold repair: 604 endpoints, 259 hold buffers, -35.6 to -19.6 ps; the
  rest are the arrival inputs (``arr_data[53]`` into
  ``u_arrival.port_data[53]_reg``: 23.2 ps of setup slack at SS against a
  19.6 ps hold miss at FF, both set by the 5% derate on about 800 ps of
  clock insertion, so no buffer fits);
* 824 cells added, 33 resized, maximum displacement 15.6 um, 1,616 nets
  to route;
* detailed route: 3,689, 195, 121, 4, 2, 2, 0 markers, 52 minutes, no
  DRT-1231.

``signoff run signoff/sack_cache.toml --only slack,clocks,electrical`` on
its final database (not a sign-off run):

.. list-table::
   :header-rows: 1

   * - item
     - top_fourth_run
     - top_eco_one
   * - setup at SS
     - -48.4 ps (13 endpoints, ``fill_data``)
     - -63.9 ps (92 endpoints), ``out_valid_reg`` into the spare entries
   * - output setup
     - -2.9 ps (``evict_data[83]``)
     - passes
   * - hold at FF
     - -148.9 ps (862 endpoints)
     - -30.5 ps (189 endpoints), scan inputs of ``g_evict_column[2]``'s
       entries and the arrival inputs
   * - port skew
     - 116.4 ps, 389 of 852 outside
     - passes
   * - slew at SS
     - 40 pins, up to 390.7 ps
     - 1 pin, ``wire9437/A`` at 360 ps
   * - clock slew, pulse width
     - pass
     - pass

The spare entries' data inputs had 1.5 to 3.2 ps of setup slack only
because their clock was 128 ps late: their paths (764 ps at SS) run from
the columns' output registers through a select of fanout 80. The port
skew target and these paths cannot both be met by the clock.

Run top_eco_two
---------------

Commit 11cb72c, on the same routed database, in a scratch run folder with
the committed flow (8 threads, detailed route on 10):

* the clock advance now also removes the branches that it leaves with
  nothing but the tree builder's dummy loads: 12 cells, ``wire9437`` and
  ``clkbuf_leaf_8_clk`` among them;
* setup is repaired with ``scan_en`` and ``test_mode`` held low, as
  sign-off's functional mode holds them: -60.8 to -44.9 ps, 3 endpoints
  left (``evict_valid_reg/D`` the worst), the spare entries repaired by
  sizing;
* hold repair: 260 buffers, -35.6 to -19.6 ps;
* 825 cells added, 29 resized, 12 removed, 1,606 nets to route.

* detailed route: 3,618 markers after the first pass, then down to 0 in
  five more (53 minutes), no DRT-1231;
* the stage's own timing after the route: setup -61.1 ps on the flow-only
  ``scan_en`` path and -51.9 ps into the spare entries, hold -26.6 ps at
  FF on the arrival inputs, and no slew miss.

The stage ran in a scratch folder holding copies of ``flow/`` and
``constraints/`` identical to commit 11cb72c, with the thread counts of
the flow. Its ``7_eco.odb``, log and reports were copied into the build
folder and the stage's checksum written by make from the same files, so
that make took the stage as done; ``make signoff-top`` then ran the final
stage, the GDS, the sign-off run and the own checks.

Sign-off of run top_eco_two
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-top SIGNOFF_FLAGS=--record`` on the files of commit
2f355c1::

    SIGNOFF OPEN sack_cache (not signed off): 27 passed; open: slack, levels;
    not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - top_fourth_run
     - top_eco_two
   * - setup at SS
     - -48.4 ps (13 endpoints)
     - -51.9 ps (86 endpoints), ``out_valid_reg`` into the spare entries
   * - output setup
     - -2.9 ps
     - passes
   * - hold, functional mode
     - -148.9 ps at FF (862 endpoints)
     - -26.3 ps at FF (102 endpoints), ``arr_data[53]`` into
       ``u_arrival.port_data[53]_reg``
   * - hold, shift mode
     - the scan path above
     - -32.8 ps at FF (106 endpoints), ``rst_n`` into
       ``u_reset.u_core_sync.stage1_reg`` (in shift ``rst_n`` is a test
       input with a hold check; the stage repairs on the functional
       constraints, where it has none)
   * - port skew, clock slew, pulse width
     - port skew 116.4 ps
     - pass
   * - slew
     - 40 pins
     - passes
   * - IR drop
     - 1.74% VDD, 1.67% VSS
     - 1.74% VDD, 1.67% VSS
   * - power at TT
     - 241.6 mW
     - 241.5 mW
   * - routing, DRC, LVS
     - pass
     - pass

Own checks (same make run): SLVT 1.30% of 38,269 cells, utilization
79.80%, channels, scan flush through every chain (8,190 shift cycles) and
the four-state reset pass. The port window fails with 44 of 9,143
registers more than 42 ps from the mean of 817.0 ps (425 in run
``top_fourth_run``), the worst ``scan_lockup_u_bank6_out`` at -50.3 ps.
Flat timing fails in functional mode at SS with setup -53.7 ps (the
partition's SRAM read paths) and hold -5.0 ps; the target stops there, and
the other three sessions were run afterwards for the hand-off.

The routed top after the ECO (``scripts/layout_picture.tcl`` on its final
database, supply straps and M5 to M9 hidden):

.. image:: images/top_eco_two_route.png

What is left
~~~~~~~~~~~~

* The spare entries' data paths need a shorter path, not a later clock:
  the port registers at the spine end of the channels, or a stage in the
  select.
* The arrival inputs' hold and setup share 40 ps at most between the
  corners; the derate on the long insertion is the cause, so a shorter
  tree (a trunk along the spine) is the remedy, not buffers.
* Hold in shift mode at ``rst_n``: a second hold repair on the shift
  constraints in the ECO stage.
* The clock advance works on the routed database; the same step in the
  clock-tree stage would need the tree's estimates to show the late
  groups, which they did not (779 to 845 ps there).
