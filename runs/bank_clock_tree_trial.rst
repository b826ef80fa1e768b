Bank clock tree and global route trial
======================================

The partition went on from detailed placement through the clock tree
(``make sack_bank-cts``) and global route (``make sack_bank-grt``), on 8
threads. Both stages load two corners, SS with the kit's slow Liberty and FF
with the fast one, each with the SRAMs' typical view under the SDC's 10%
derate. Setup is read at SS and hold at FF.

The bank lookup RTL changed just before the last run, so ``make`` rebuilt the
partition from synthesis. That placement ended at -8.8 ps WNS and TNS and
8,252 um² (against -36.1 ps before the change). The partition's views for the
top were not rebuilt from it.

Clock tree
----------

The tree is built from ``clk`` with BUFx12 buffers only, clusters of 20 sinks
within 50 um, and clock wires estimated on M5. The four SRAM clock pins are
taken off ``clk`` before the tree and get a BUFx12 each afterwards, fed from
the net that feeds the nearest leaf buffer. Then the SDC is read again with
``::clock_tree_built`` set, so the port delays refer to the register nearest
the mean arrival, and setup and hold are repaired (hold margin 10 ps).

The first run hung each SRAM clock pin straight on the nearest leaf net. Its
setup repair ended at -124.6 ps, and hold repair stopped at the stock buffer
limit::

    [INFO RSZ-0046] Found 5653 endpoints with hold violations.
        final |       1 |    5250 |            0 |    +4.5% | -96.727 | -26273.002 | g_pair[0].u_window_sram.u_ram/wd_in[10]
    [ERROR RSZ-0060] Max buffer count reached.

The limit was doubled (40% of the instances). A second run chose the leaf
net with the nearest pin instead, which put one window SRAM on a leaf from
the other side of the partition (590 ps of clock latency against 265 ps at a
register), and it was stopped. The own SRAM buffer replaced both. The third run stopped at its reports on
an unknown ``-corner`` flag of ``report_worst_slack``. The fourth, whose
figures are given below, stopped at ``report_cell_usage``, because the walk
over the tree had reused the name of the output folder. The script is fixed,
but it was not run again, so no ``5_cts.odb`` exists yet.

The tree itself comes out with a large skew between the free-running
registers and the clock gates::

    Clock clk
     321.69 source latency g_pair[0].u_write_buffer.count[3]_reg/CLK ^
    -128.93 target latency u_fill_fifo.g_entry[6].u_gate/CLK ^
     217.77 setup skew

The tree builder balances the gated registers against the free ones, so each
clock gate sits about 200 ps ahead of the registers that drive its enable.
Before repair the worst path was such an enable (``u_fill_fifo.g_entry[4].u_gate/ENA``,
-205 ps). Repair brought it down, and the worst setup path after it ends at
``b2_duplicate_reg/D``.

Repair
------

Setup repair took about 12 minutes and hold repair about 4. The lines from
the clock tree log::

    final |       6 |     763 |       30 |      0 |    82 |    +0.1% |  -72.410 |    -2211.6 |    -6765.1 |    170 | b2_duplicate_reg/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 5222 endpoints with hold violations.
    final |       0 |    6023 |            0 |    +5.2% | -59.222 | -8148.626 | rst_n_pin_reg/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst hold endpoint is ``rst_n_pin_reg/D``. We read it as the input's
minimum delay of 0 counting from the register nearest the mean arrival, so
that a port register clocked later than that misses hold by its distance
from the mean. The worst endpoint of the first run was an SRAM data input.
Which paths took the 6,023 hold buffers was not broken down.

Global route
------------

``flow/global_route.tcl`` routes on M2 to M6 (clocks on M4 to M6) with
capacity adjustments of 0.50 on M2, 0.35 on M3, 0.20 on M4 and 0.15 on M5
and M6, and reports setup at SS and hold at FF on global-route parasitics
without repair. It was not run in this trial, because the clock tree stage
had to be run four times and the time was spent.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - detailed placement
     - clock tree
   * - setup WNS / TNS at SS (ps)
     - -8.8 / -8.8
     - -72.4 / -6,776
   * - hold WNS / TNS at FF (ps)
     - not timed
     - -59.3 / -8,015
   * - clock skew (ps)
     - ideal
     - 218
   * - area (um²)
     - 8,252
     - 8,895

Weaknesses
----------

* The clock gates' enables lose about 200 ps to the tree, as shown above.
  Either the gated groups need fewer sinks each (more, smaller clock gates in
  the RTL), or the enables need their own timing budget.
* ``scan_en`` reaches every flop's SE pin unbuffered. At detailed placement
  ``report_check_types`` gives a slew of 24,400 ps against the limit of
  320 ps, because repair skips a net held constant by case analysis.
* The fast SIMPLE RVT Liberty of the kit is a newer release than the slow
  one, and 28 arcs of the HA, XOR and XNOR cells do not match between the
  corners (STA-1111 while reading).
* The supply connections of the SRAM clock buffers and of the repair
  buffers were not checked.

Not run or not checked: global route, its overflow and congestion map,
detailed routing, DRC and antennas. The kit's technology LEF has no antenna
rules and the kit has no diode cell, so the route stage prints that antennas
were not checked instead of repairing them.
