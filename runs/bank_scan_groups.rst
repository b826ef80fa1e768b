Bank: scan chains grouped by clock net
======================================

Global placement stitched the partition's four chains by location, so a
chain stepped from one clock net to another (a gate's output or the free
clock) at nearly every flop. Each such step is a shift path between two
branches of the tree that part near the root, where the 5% derate costs up
to about 40 ps of hold, and the clock tree stage added 5,874 hold buffers
in run ``bank_fifth_route``. The hold miss left after the route was on such
a step (``b3_payload[127]_reg/QN`` to ``b2_fresh_reg/SI``, -15.0 ps at FF).

Change
------

``flow/scan_stitch.tcl`` now lets a level visit the flops of one clock net
together, as the top's chains already do: a chain goes next to the clock
group with the flop nearest where it stands and through each group by
nearest neighbour, starting at its scan input. The partition sets
``scan_group_by_clock``. The top does not, since its own chain script
orders its flops again. The placement stage reports::

    scan chain scan_in[0]: 1399 crossings between clock nets by location, 19 by clock group
    scan chain scan_in[1]: 1134 crossings between clock nets by location, 26 by clock group
    scan chain scan_in[2]: 1105 crossings between clock nets by location, 22 by clock group
    scan chain scan_in[3]: 1238 crossings between clock nets by location, 18 by clock group

Run
---

``make sack_bank-final sack_bank-views`` and then ``make signoff-bank
SIGNOFF_CORES=4`` in the main checkout, with the synthesis, floorplan and
grid of run ``full_signoff_one`` (same committed files) copied in, beside
that run's top on 10 threads. The detailed route ended clean after six
passes in 26.5 minutes::

    [INFO DRT-0199]   Number of violations = 9433.
    [INFO DRT-0199]   Number of violations = 1338.
    [INFO DRT-0199]   Number of violations = 917.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off ended SIGNOFF FAIL only because its record check saw the figures
move (the run was made without ``--record``), with slack open::

    fail setup/func/SS: -0.052508 ns (at least 0), g_pair[0].u_meta_sram.u_ram/rd_out[17] to b2_duplicate_reg/D; 258 of 13396 endpoints miss
    fail hold/func/FF: -0.004812 ns (at least 0), fill_data[147] to fill_data_pin[147]_reg/D; 59 of 13396 endpoints miss
    fail cell_area_um2: 4484.7, recorded as 4827.2 (within 96.5)
    fail wire_length_um: 2.0831e+05, recorded as 2.0233e+05 (within 4.05e+03)
    SIGNOFF FAIL sack_bank (not signed off): 27 passed; failed: record; open: slack

The own checks passed: SLVT share 3.12% of 27,599 cells, start utilization
54.06%, the scan flush through the four chains (2,131 shift cycles) and the
four-state reset.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bank_fifth_route``
     - ``bank_scan_groups``
   * - hold buffers at the clock tree
     - 5,874
     - 1,887
   * - hold at FF, clock tree (placement estimates)
     - -13.4 ps (``b2_fresh_reg/SI``)
     - -7.8 ps (window SRAM ``wd_in``)
   * - setup at SS, global route
     - -70.0 ps
     - -67.6 ps
   * - setup at SS, final
     - -56.3 ps (253 endpoints)
     - -52.5 ps (258 endpoints)
   * - hold at FF, final
     - -15.0 ps (99 endpoints)
     - -4.8 ps (59 endpoints)
   * - cell area (sign-off's figure)
     - 4,827 um2
     - 4,485 um2
   * - router markers, DRC, LVS
     - 0, pass
     - 0, pass

What is left
------------

Hold now misses by 4.8 ps at FF on the fill inputs' pin registers
(``fill_data[147]`` through an input buffer and two hold buffers): the
input's minimum delay is counted from the port budget's reference register
at 149 ps and the pin register is clocked at 183 ps. At the clock tree the
repair also stopped at -7.8 ps on the window SRAM's write data, with 125 ps
of setup slack on the same pins. A scratch run of the stage's repair with
100 passes instead of 10 stopped at the same figure with 1,889 buffers, so
the pass limit is not what stops it. The cause was not found in this run.

.. image:: images/bank_scan_groups.png
